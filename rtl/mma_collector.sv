// Drain collector. Row r of a tile row leaves the array r cycles after row 0,
// so each row is held ROWS - r registers and the four rows of one column meet
// in the aligned stage, which writes them as one word into the tile row's
// result buffer. Each tile row counts its 32 columns and takes the block's
// slot from a queue filled at blk_start. Every aligned value is checked
// against its residue, and the first mismatch is logged with a count of later
// ones.
module mma_collector
  import mma_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic [ARRAY_ROWS*32-1:0]      drain_data,
  input  logic [ARRAY_ROWS*2-1:0]       drain_res,
  input  logic [ARRAY_ROWS-1:0]         drain_valid,
  input  logic                          blk_start,
  input  logic [2:0]                    blk_slot,
  output logic                          blk_done,
  output logic [GRID_ROWS-1:0]          wr_en,
  output logic [GRID_ROWS*8-1:0]        wr_addr,
  output logic [GRID_ROWS*RES_WORD-1:0] wr_data,
  output logic                          err_valid,
  output logic [3:0]                    err_row,
  output logic [4:0]                    err_col,
  output logic [7:0]                    err_count,
  input  logic                          err_clear
);

  function automatic logic [1:0] residue_add(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // The base-4 digits of a word sum to its value mod 3. The top digit is
  // signed (b30 - 2 b31), which is b30 + b31 mod 3. We add the digits in a
  // balanced tree to keep the check in one cycle.
  function automatic logic [1:0] word_residue(input logic [31:0] value);
    logic [31:0] digit;
    for (int i = 0; i < 15; i++) begin
      digit[2*i+:2] = (value[2*i+:2] == 2'd3) ? 2'd0 : value[2*i+:2];
    end
    digit[31:30] = {value[31] && value[30], value[31] ^ value[30]};
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < (8 >> level); i++) begin
        digit[2*i+:2] = residue_add(digit[4*i+:2], digit[4*i+2+:2]);
      end
    end
    return digit[1:0];
  endfunction

  // row alignment
  logic [ARRAY_ROWS-1:0]    aligned_valid;
  logic [ARRAY_ROWS*32-1:0] aligned_data;
  logic [ARRAY_ROWS*2-1:0]  aligned_res;
  logic [GRID_ROWS-1:0]     arriving;

  for (genvar row = 0; row < ARRAY_ROWS; row++) begin : g_align
    localparam int STAGES = ROWS - (row % ROWS);

    logic [STAGES-1:0] valid;
    logic [33:0]       slot [STAGES];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid[0] <= drain_valid[row];
        for (int s = 1; s < STAGES; s++) begin
          valid[s] <= valid[s-1];
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (drain_valid[row]) begin
        slot[0] <= {drain_res[2*row+:2], drain_data[32*row+:32]};
      end
      for (int s = 1; s < STAGES; s++) begin
        if (valid[s-1]) begin
          slot[s] <= slot[s-1];
        end
      end
    end

    assign aligned_valid[row]       = valid[STAGES-1];
    assign aligned_data[32*row+:32] = slot[STAGES-1][31:0];
    assign aligned_res[2*row+:2]    = slot[STAGES-1][33:32];
  end

  // Row 0 of a tile row is one register short of the aligned stage, so its
  // valid there tells a cycle ahead that a column will be written.
  for (genvar tile_row = 0; tile_row < GRID_ROWS; tile_row++) begin : g_arrival
    assign arriving[tile_row] = g_align[ROWS*tile_row].valid[ROWS-2];
  end

  // slot queue, one write pointer and one read pointer per tile row
  localparam int QUEUE_BITS = $clog2(SLOTS);

  logic [2:0]            queue [SLOTS];
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS-1:0] queue_head  [GRID_ROWS];
  logic [QUEUE_BITS:0]   queue_count [GRID_ROWS];
  logic [4:0]            column_index [GRID_ROWS];
  logic [GRID_ROWS-1:0]  block_end;

  always_ff @(posedge core_clk) begin
    if (blk_start) begin
      queue[queue_tail] <= blk_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_tail <= '0;
    end else if (blk_start) begin
      queue_tail <= queue_tail + 1'b1;
    end
  end

  for (genvar tile_row = 0; tile_row < GRID_ROWS; tile_row++) begin : g_column
    assign block_end[tile_row] = arriving[tile_row] && (column_index[tile_row] == 5'd31);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        column_index[tile_row] <= '0;
        queue_head[tile_row]   <= '0;
        queue_count[tile_row]  <= '0;
      end else begin
        if (arriving[tile_row]) begin
          column_index[tile_row] <= column_index[tile_row] + 1'b1;
        end
        if (block_end[tile_row]) begin
          queue_head[tile_row] <= queue_head[tile_row] + 1'b1;
        end
        queue_count[tile_row] <= queue_count[tile_row] + (QUEUE_BITS + 1)'(blk_start) - (QUEUE_BITS + 1)'(block_end[tile_row]);
      end
    end

    // result word, column 31 first
    always_ff @(posedge core_clk) begin
      if (arriving[tile_row]) begin
        wr_addr[8*tile_row+:8] <= {queue[queue_head[tile_row]], ~column_index[tile_row]};
      end
    end

    assign wr_en[tile_row]                      = aligned_valid[ROWS*tile_row];
    assign wr_data[RES_WORD*tile_row+:RES_WORD] = aligned_data[RES_WORD*tile_row+:RES_WORD];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      blk_done <= 1'b0;
    end else begin
      blk_done <= block_end[GRID_ROWS-1];
    end
  end

  // residue check
  logic [ARRAY_ROWS-1:0]  mismatch;
  logic [GRID_ROWS*5-1:0] mismatch_col;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int row = 0; row < ARRAY_ROWS; row++) begin
        mismatch[row] <= aligned_valid[row] && (word_residue(aligned_data[32*row+:32]) != aligned_res[2*row+:2]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int tile_row = 0; tile_row < GRID_ROWS; tile_row++) begin
      mismatch_col[5*tile_row+:5] <= wr_addr[8*tile_row+:5];
    end
  end

  // error log, lowest row first within a cycle
  logic [3:0] first_row;
  logic [4:0] first_col;
  logic [4:0] mismatch_total;
  logic [8:0] count_sum;

  always_comb begin
    first_row      = '0;
    first_col      = '0;
    mismatch_total = '0;
    for (int row = ARRAY_ROWS - 1; row >= 0; row--) begin
      if (mismatch[row]) begin
        first_row = 4'(row);
        first_col = mismatch_col[5*(row/ROWS)+:5];
      end
      mismatch_total = mismatch_total + 5'(mismatch[row]);
    end
  end

  assign count_sum = {1'b0, err_count} + {4'd0, mismatch_total};

  // A clear in the same cycle as a mismatch starts a new log with it.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_row   <= '0;
      err_col   <= '0;
      err_count <= '0;
    end else if (err_clear || !err_valid) begin
      err_valid <= (mismatch != '0);
      err_row   <= first_row;
      err_col   <= first_col;
      err_count <= (mismatch != '0) ? 8'(mismatch_total - 5'd1) : 8'd0;
    end else begin
      err_count <= count_sum[8] ? 8'hff : count_sum[7:0];
    end
  end

`ifndef SYNTHESIS
  for (genvar tile_row = 0; tile_row < GRID_ROWS; tile_row++) begin : g_rules
    a_slot_known : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
      arriving[tile_row] |-> queue_count[tile_row] != '0);
    a_queue_room : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
      blk_start |-> queue_count[tile_row] < (QUEUE_BITS + 1)'(SLOTS));
    a_rows_aligned : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
      aligned_valid[ROWS*tile_row+:ROWS] == '0 || aligned_valid[ROWS*tile_row+:ROWS] == '1);
  end
`endif

endmodule
