// Unload unit. An unload reads 64 beats from one result slot, column by
// column, first from result buffers 0 and 1 (rows 0 to 7) and then from 2 and
// 3. A read waits while the collector writes either buffer of its pair, since
// the drain never stalls. Read data lands in a three-entry output queue whose
// head is the port register, and a read is issued only with room for its
// data, so unload_ready never reaches the buffers in the same cycle.
module mma_unload_unit
  import mma_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          ul_start,
  input  logic [2:0]                    ul_slot,
  output logic                          ul_busy,
  output logic                          ul_reads_done,
  output logic [GRID_ROWS-1:0]          rd_en,
  output logic [7:0]                    rd_addr,
  input  logic [GRID_ROWS*RES_WORD-1:0] rd_data,
  input  logic [GRID_ROWS-1:0]          wr_busy,
  output logic                          unload_valid,
  input  logic                          unload_ready,
  output logic [BEAT-1:0]               unload_data,
  output logic                          unload_last
);

  localparam int PAIRS = GRID_ROWS / 2;
  localparam int BEATS = PAIRS * ARRAY_COLS;
  localparam int QUEUE = 3;

  // read stream
  logic                     reading;
  logic [$clog2(BEATS)-1:0] read_beat;
  logic [2:0]               slot;
  logic [1:0]               occupancy;
  logic                     pair;
  logic                     pair_busy;
  logic                     issue;
  logic                     final_read;

  assign pair       = read_beat[$clog2(BEATS)-1];
  assign pair_busy  = pair ? (wr_busy[3] || wr_busy[2]) : (wr_busy[1] || wr_busy[0]);
  assign issue      = reading && (occupancy < 2'(QUEUE)) && !pair_busy;
  assign final_read = read_beat == ($clog2(BEATS))'(BEATS - 1);
  assign rd_en      = issue ? (pair ? 4'b1100 : 4'b0011) : 4'b0000;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      read_beat     <= '0;
      ul_reads_done <= 1'b0;
    end else begin
      ul_reads_done <= issue && final_read;
      if (ul_start) begin
        reading   <= 1'b1;
        read_beat <= '0;
      end else if (issue) begin
        reading   <= !final_read;
        read_beat <= read_beat + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (ul_start) begin
      slot    <= ul_slot;
      rd_addr <= {ul_slot, 5'd0};
    end else if (issue) begin
      rd_addr <= {slot, 5'(read_beat + 1'b1)};
    end
  end

  // read data, one cycle after the read
  logic            returning;
  logic            returning_pair;
  logic            returning_last;
  logic [BEAT-1:0] incoming;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      returning <= 1'b0;
    end else begin
      returning <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      returning_pair <= pair;
      returning_last <= final_read;
    end
  end

  assign incoming = returning_pair ? rd_data[BEAT+:BEAT] : rd_data[0+:BEAT];

  // output queue, port register first
  logic            pop;
  logic            out_free;
  logic            skid_push;
  logic            skid_pop;
  logic [1:0]      skid_count;
  logic            skid_head;
  logic            skid_tail;
  logic            skid_last [2];
  logic [BEAT-1:0] skid_data [2];

  assign pop       = unload_valid && unload_ready;
  assign out_free  = !unload_valid || unload_ready;
  assign skid_pop  = out_free && (skid_count != '0);
  assign skid_push = returning && !(out_free && (skid_count == '0));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      occupancy    <= '0;
      skid_count   <= '0;
      skid_head    <= 1'b0;
      skid_tail    <= 1'b0;
      unload_valid <= 1'b0;
      unload_last  <= 1'b0;
    end else begin
      occupancy  <= occupancy + 2'(issue) - 2'(pop);
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_push) begin
        skid_tail <= !skid_tail;
      end
      if (skid_pop) begin
        skid_head <= !skid_head;
      end
      if (out_free) begin
        unload_valid <= (skid_count != '0) || returning;
      end
      if (skid_pop) begin
        unload_last <= skid_last[skid_head];
      end else if (out_free && returning) begin
        unload_last <= returning_last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (skid_push) begin
      skid_last[skid_tail] <= returning_last;
      skid_data[skid_tail] <= incoming;
    end
    if (skid_pop) begin
      unload_data <= skid_data[skid_head];
    end else if (out_free && returning) begin
      unload_data <= incoming;
    end
  end

  // busy until the last beat has been taken
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ul_busy <= 1'b0;
    end else if (ul_start) begin
      ul_busy <= 1'b1;
    end else if (pop && unload_last) begin
      ul_busy <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  a_start_idle : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    ul_start |-> !ul_busy);
  a_read_not_written : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    (rd_en & wr_busy) == '0);
  a_queue_room : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    skid_push |-> skid_count < 2'd2);
`endif

endmodule
