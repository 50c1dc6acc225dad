// Load unit. A load opens both of its transfers at ld_start, and the type of
// every beat follows from the beats left: activation, activation, weight while
// both remain, then the rest of the other. Beats are registered at the port
// and once more on their way to the buffers. A weight beat is written at once,
// and an activation beat waits in a two-beat skid and takes two write cycles,
// so the activation buffer can be written on every cycle while weight beats
// pass in between.
module mma_load_unit
  import mma_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                ld_start,
  input  logic                ld_act_buf,
  input  logic [7:0]          ld_act_addr,
  input  logic [7:0]          ld_act_beats,
  input  logic                ld_wgt_buf,
  input  logic [7:0]          ld_wgt_addr,
  input  logic [8:0]          ld_wgt_beats,
  output logic                ld_busy,
  output logic                ld_act_end,
  output logic                ld_wgt_end,
  input  logic                load_valid,
  output logic                load_ready,
  input  logic [BEAT-1:0]     load_data,
  output logic                act_wr_en,
  output logic                act_wr_buf,
  output logic [7:0]          act_wr_addr,
  output logic [ACT_WORD-1:0] act_wr_data,
  output logic                wgt_wr_en,
  output logic                wgt_wr_buf,
  output logic [7:0]          wgt_wr_addr,
  output logic [WGT_WORD-1:0] wgt_wr_data
);

  localparam int SKID = 2;

  // open transfers
  logic [7:0] act_left;
  logic [8:0] wgt_left;
  logic [1:0] pattern;
  logic [7:0] act_addr;
  logic [7:0] wgt_addr;
  logic       act_buf;
  logic       wgt_buf;
  logic [1:0] act_owed;
  logic       act_pop;

  logic       both_left;
  logic       next_is_act;
  logic       take;
  logic       take_act;
  logic       take_wgt;

  assign both_left   = (act_left != '0) && (wgt_left != '0);
  assign next_is_act = both_left ? (pattern != 2'd2) : (act_left != '0);
  assign take        = load_valid && load_ready;
  assign take_act    = take && next_is_act;
  assign take_wgt    = take && !next_is_act;

  logic [7:0] act_left_next;
  logic [8:0] wgt_left_next;
  logic [1:0] pattern_next;
  logic [1:0] act_owed_next;
  logic       both_left_next;
  logic       next_is_act_next;

  always_comb begin
    if (ld_start) begin
      act_left_next = ld_act_beats;
      wgt_left_next = ld_wgt_beats;
      pattern_next  = 2'd0;
    end else begin
      act_left_next = act_left - 8'(take_act);
      wgt_left_next = wgt_left - 9'(take_wgt);
      pattern_next  = (take && both_left) ? ((pattern == 2'd2) ? 2'd0 : pattern + 2'd1) : pattern;
    end
  end

  assign act_owed_next    = act_owed + 2'(take_act) - 2'(act_pop);
  assign both_left_next   = (act_left_next != '0) && (wgt_left_next != '0);
  assign next_is_act_next = both_left_next ? (pattern_next != 2'd2) : (act_left_next != '0);

  // An activation beat is taken only with room for it in the skid, counting
  // the beats still on their way there.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      act_left   <= '0;
      wgt_left   <= '0;
      pattern    <= '0;
      act_owed   <= '0;
      load_ready <= 1'b0;
    end else begin
      act_left   <= act_left_next;
      wgt_left   <= wgt_left_next;
      pattern    <= pattern_next;
      act_owed   <= act_owed_next;
      load_ready <= (act_left_next != '0 || wgt_left_next != '0) && (!next_is_act_next || act_owed_next < 2'(SKID));
    end
  end

  always_ff @(posedge core_clk) begin
    if (ld_start) begin
      act_addr <= ld_act_addr;
      wgt_addr <= ld_wgt_addr;
      act_buf  <= ld_act_buf;
      wgt_buf  <= ld_wgt_buf;
    end else begin
      if (take_act) begin
        act_addr <= act_addr + 8'd2;
      end
      if (take_wgt) begin
        wgt_addr <= wgt_addr + 8'd1;
      end
    end
  end

  // port stage and bus stage
  logic            port_valid;
  logic            port_is_act;
  logic            port_end;
  logic            port_buf;
  logic [7:0]      port_addr;
  logic [BEAT-1:0] port_data;
  logic            bus_valid;
  logic            bus_is_act;
  logic            bus_end;
  logic            bus_buf;
  logic [7:0]      bus_addr;
  logic [BEAT-1:0] bus_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      bus_valid  <= 1'b0;
    end else begin
      port_valid <= take;
      bus_valid  <= port_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      port_is_act <= next_is_act;
      port_end    <= next_is_act ? (act_left == 8'd1) : (wgt_left == 9'd1);
      port_buf    <= next_is_act ? act_buf : wgt_buf;
      port_addr   <= next_is_act ? act_addr : wgt_addr;
      port_data   <= load_data;
    end
    if (port_valid) begin
      bus_is_act <= port_is_act;
      bus_end    <= port_end;
      bus_buf    <= port_buf;
      bus_addr   <= port_addr;
      bus_data   <= port_data;
    end
  end

  // weight write
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wgt_wr_en  <= 1'b0;
      ld_wgt_end <= 1'b0;
    end else begin
      wgt_wr_en  <= bus_valid && !bus_is_act;
      ld_wgt_end <= bus_valid && !bus_is_act && bus_end;
    end
  end

  always_ff @(posedge core_clk) begin
    if (bus_valid && !bus_is_act) begin
      wgt_wr_buf  <= bus_buf;
      wgt_wr_addr <= bus_addr;
      wgt_wr_data <= bus_data;
    end
  end

  // activation skid
  logic            skid_push;
  logic [1:0]      skid_count;
  logic            skid_tail;
  logic            skid_head;
  logic            skid_end  [SKID];
  logic            skid_buf  [SKID];
  logic [7:0]      skid_addr [SKID];
  logic [BEAT-1:0] skid_data [SKID];

  assign skid_push = bus_valid && bus_is_act;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_tail  <= 1'b0;
      skid_head  <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(act_pop);
      if (skid_push) begin
        skid_tail <= !skid_tail;
      end
      if (act_pop) begin
        skid_head <= !skid_head;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (skid_push) begin
      skid_end[skid_tail]  <= bus_end;
      skid_buf[skid_tail]  <= bus_buf;
      skid_addr[skid_tail] <= bus_addr;
      skid_data[skid_tail] <= bus_data;
    end
  end

  // activation write, low word from the skid, high word from the hold register
  logic                hold_valid;
  logic                hold_end;
  logic                hold_buf;
  logic [7:0]          hold_addr;
  logic [ACT_WORD-1:0] hold_data;

  assign act_pop = !hold_valid && (skid_count != '0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      act_wr_en  <= 1'b0;
      ld_act_end <= 1'b0;
    end else begin
      hold_valid <= act_pop;
      act_wr_en  <= hold_valid || act_pop;
      ld_act_end <= hold_valid && hold_end;
    end
  end

  always_ff @(posedge core_clk) begin
    if (act_pop) begin
      hold_end  <= skid_end[skid_head];
      hold_buf  <= skid_buf[skid_head];
      hold_addr <= skid_addr[skid_head] + 8'd1;
      hold_data <= skid_data[skid_head][BEAT-1:ACT_WORD];
    end
    if (hold_valid) begin
      act_wr_buf  <= hold_buf;
      act_wr_addr <= hold_addr;
      act_wr_data <= hold_data;
    end else if (act_pop) begin
      act_wr_buf  <= skid_buf[skid_head];
      act_wr_addr <= skid_addr[skid_head];
      act_wr_data <= skid_data[skid_head][ACT_WORD-1:0];
    end
  end

  // Busy until the last word has been written. A word still to come always
  // sits in some stage in the cycle before its write, so ld_busy falls in the
  // cycle after the last write.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ld_busy <= 1'b0;
    end else begin
      ld_busy <= ld_start || (act_left != '0) || (wgt_left != '0) || port_valid || bus_valid || (skid_count != '0) || hold_valid;
    end
  end

`ifndef SYNTHESIS
  a_beat_in_transfer : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    take |-> (act_left != '0) || (wgt_left != '0));
  a_start_after_beats : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    ld_start |-> (act_left == '0) && (wgt_left == '0));
  a_beat_counts : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    ld_start |-> (ld_act_beats <= 8'd128) && (ld_wgt_beats <= 9'd256));
  a_skid_room : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    skid_push |-> skid_count < 2'(SKID));
`endif

endmodule
