// Command sequencer.
// Commands pass an input stage into three in-order queues (load, compute, unload), which
// meet only through the states of the four operand buffers and the eight result slots.
// Every start decision looks at the states as they will be after this cycle's events (last
// read, end of a transfer, end of a block, end of an unload's reads), so a freed buffer or slot
// is taken again on the next edge without a bubble. A compute also waits for the start gap
// and for any held bypass write, then drives the read stream that feeds both operand SRAMs.
module mma_sequencer
  import mma_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  // command port
  input  logic        cmd_valid,
  output logic        cmd_ready,
  // bits 22:0 are reserved in every command
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // read stream
  output logic        rd_valid,
  output logic [7:0]  rd_addr,
  output logic        rd_first,
  output logic        rd_last,
  output logic        rd_act_buf,
  output logic        rd_wgt_buf,

  // block bookkeeping
  output logic        blk_start,
  output logic [2:0]  blk_slot,
  input  logic        blk_done,

  // load unit
  output logic        ld_start,
  output logic        ld_act_buf,
  output logic [7:0]  ld_act_addr,
  output logic [7:0]  ld_act_beats,
  output logic        ld_wgt_buf,
  output logic [7:0]  ld_wgt_addr,
  output logic [8:0]  ld_wgt_beats,
  input  logic        ld_busy,
  input  logic        ld_act_end,
  input  logic        ld_wgt_end,

  // unload unit
  output logic        ul_start,
  output logic [2:0]  ul_slot,
  input  logic        ul_busy,
  input  logic        ul_reads_done,

  // configuration
  input  logic        bypass_pending,
  output logic        array_empty,
  output logic [31:0] active_count,
  input  logic        active_clear
);

  // buffer and slot states
  localparam logic [1:0] BUF_FREE    = 2'd0;
  localparam logic [1:0] BUF_LOADING = 2'd1;
  localparam logic [1:0] BUF_LOADED  = 2'd2;
  localparam logic [1:0] BUF_IN_USE  = 2'd3;

  localparam logic [1:0] SLOT_FREE      = 2'd0;
  localparam logic [1:0] SLOT_FILLING   = 2'd1;
  localparam logic [1:0] SLOT_FULL      = 2'd2;
  localparam logic [1:0] SLOT_UNLOADING = 2'd3;

  // A block's MAC window runs from its first read until PE (15, 31) has taken its last operand.
  localparam logic [8:0] WINDOW_EXTRA = 9'(ARRAY_ROWS + ARRAY_COLS - 2 + 1);
  localparam logic [8:0] ELAPSED_MAX  = 9'h1FF;

  typedef struct packed {
    logic       act_buf;
    logic       act_done;
    logic [7:0] act_addr;
    logic [7:0] act_beats;
    logic       wgt_buf;
    logic       wgt_done;
    logic [7:0] wgt_addr;
    logic [8:0] wgt_beats;
  } load_cmd_t;

  typedef struct packed {
    logic       act_buf;
    logic       wgt_buf;
    logic [7:0] k_minus_1;
    logic [2:0] slot;
    logic       act_release;
    logic       wgt_release;
  } compute_cmd_t;

  // command input stage
  logic        stage_valid;
  logic [63:23] stage_data;
  logic [3:0]  stage_opcode;
  logic        stage_pop;
  logic        stage_valid_next;
  logic        cmd_accept;

  // queues
  logic         load_queue_push;
  logic         load_queue_pop;
  logic         load_queue_empty;
  logic         load_queue_full;
  load_cmd_t    load_head;
  logic         compute_queue_push;
  logic         compute_queue_empty;
  logic         compute_queue_full;
  compute_cmd_t compute_head;
  logic         unload_queue_push;
  logic         unload_queue_empty;
  logic         unload_queue_full;
  logic [2:0]   unload_head;

  // states
  logic [1:0] act_state  [2];
  logic [1:0] wgt_state  [2];
  logic [1:0] slot_state [SLOTS];
  logic [1:0] act_mid    [2];
  logic [1:0] wgt_mid    [2];
  logic [1:0] slot_mid   [SLOTS];

  // events of this cycle
  logic read_end;
  logic act_end;
  logic wgt_end;
  logic block_end;
  logic unload_end;

  // open transfers, oldest first, and the open unload
  logic       act_open;
  logic       act_open_empty;
  logic       act_open_full;
  logic       act_open_buf;
  logic       act_open_done;
  logic       wgt_open;
  logic       wgt_open_empty;
  logic       wgt_open_full;
  logic       wgt_open_buf;
  logic       wgt_open_done;
  logic       unload_open;
  logic [2:0] unload_open_slot;

  // read stream state
  logic [7:0] rd_k_minus_1;
  logic       rd_act_release;
  logic       rd_wgt_release;

  // start gap
  logic [8:0] elapsed;
  logic [7:0] last_k_minus_1;
  logic [8:0] gap_minus_1;
  logic       gap_ok;

  // blocks in flight
  logic       inflight_empty;
  logic       inflight_full;
  logic [2:0] inflight_head;

  // active window
  logic [8:0] active_left;

  // decisions
  logic load_act_used;
  logic load_wgt_used;
  logic load_act_ok;
  logic load_wgt_ok;
  logic load_go;
  logic compute_go;
  logic unload_go;

  // Input stage
  // cmd_ready is registered, so a command in the stage blocks the port for one extra cycle.
  assign stage_opcode = stage_data[63:60];
  assign cmd_accept   = cmd_valid && cmd_ready;

  always_comb begin
    load_queue_push    = 1'b0;
    compute_queue_push = 1'b0;
    unload_queue_push  = 1'b0;
    stage_pop          = 1'b0;
    if (stage_valid) begin
      case (stage_opcode)
        OP_LOAD: begin
          load_queue_push = !load_queue_full;
          stage_pop       = !load_queue_full;
        end
        OP_COMPUTE: begin
          compute_queue_push = !compute_queue_full;
          stage_pop          = !compute_queue_full;
        end
        OP_UNLOAD: begin
          unload_queue_push = !unload_queue_full;
          stage_pop         = !unload_queue_full;
        end
        default: begin
          stage_pop = 1'b1;
        end
      endcase
    end
  end

  assign stage_valid_next = cmd_accept || (stage_valid && !stage_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      cmd_ready   <= 1'b0;
    end else begin
      stage_valid <= stage_valid_next;
      cmd_ready   <= !stage_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cmd_accept) begin
      stage_data <= cmd_data[63:23];
    end
  end

  // Queues
  mma_fifo #(
    .WIDTH    ($bits(load_cmd_t)),
    .ADDR_BITS(2)
  ) u_load_queue (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .push     (load_queue_push),
    .push_data(stage_data[59:23]),
    .pop      (load_queue_pop),
    .head     (load_head),
    .empty    (load_queue_empty),
    .full     (load_queue_full)
  );

  mma_fifo #(
    .WIDTH    ($bits(compute_cmd_t)),
    .ADDR_BITS(2)
  ) u_compute_queue (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .push     (compute_queue_push),
    .push_data(stage_data[59:45]),
    .pop      (compute_go),
    .head     (compute_head),
    .empty    (compute_queue_empty),
    .full     (compute_queue_full)
  );

  mma_fifo #(
    .WIDTH    (3),
    .ADDR_BITS(2)
  ) u_unload_queue (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .push     (unload_queue_push),
    .push_data(stage_data[59:57]),
    .pop      (unload_go),
    .head     (unload_head),
    .empty    (unload_queue_empty),
    .full     (unload_queue_full)
  );

  // Blocks in flight, oldest first
  // Blocks finish in the order they start, so blk_done always belongs to the head.
  mma_fifo #(
    .WIDTH    (3),
    .ADDR_BITS(3)
  ) u_inflight (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .push     (compute_go),
    .push_data(compute_head.slot),
    .pop      (blk_done),
    .head     (inflight_head),
    .empty    (inflight_empty),
    .full     (inflight_full)
  );

  assign array_empty = inflight_empty;

  // Open transfers
  // A load may start once the previous one has taken its beats, while its last words are
  // still on their way to the buffers, so up to two transfers of each kind wait for their end.
  mma_fifo #(
    .WIDTH    (2),
    .ADDR_BITS(1)
  ) u_act_open (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .push     (load_go && load_act_used),
    .push_data({load_head.act_buf, load_head.act_done}),
    .pop      (act_end),
    .head     ({act_open_buf, act_open_done}),
    .empty    (act_open_empty),
    .full     (act_open_full)
  );

  mma_fifo #(
    .WIDTH    (2),
    .ADDR_BITS(1)
  ) u_wgt_open (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .push     (load_go && load_wgt_used),
    .push_data({load_head.wgt_buf, load_head.wgt_done}),
    .pop      (wgt_end),
    .head     ({wgt_open_buf, wgt_open_done}),
    .empty    (wgt_open_empty),
    .full     (wgt_open_full)
  );

  assign act_open = !act_open_empty;
  assign wgt_open = !wgt_open_empty;

  // Events
  assign read_end   = rd_valid && rd_last;
  assign act_end    = ld_act_end && act_open;
  assign wgt_end    = ld_wgt_end && wgt_open;
  assign block_end  = blk_done && !inflight_empty;
  assign unload_end = ul_reads_done && unload_open;

  // States after this cycle's events
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      act_mid[b] = act_state[b];
      wgt_mid[b] = wgt_state[b];
      if (read_end && rd_act_buf == 1'(b)) begin
        act_mid[b] = rd_act_release ? BUF_FREE : BUF_LOADED;
      end
      if (read_end && rd_wgt_buf == 1'(b)) begin
        wgt_mid[b] = rd_wgt_release ? BUF_FREE : BUF_LOADED;
      end
      if (act_end && act_open_done && act_open_buf == 1'(b)) begin
        act_mid[b] = BUF_LOADED;
      end
      if (wgt_end && wgt_open_done && wgt_open_buf == 1'(b)) begin
        wgt_mid[b] = BUF_LOADED;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_mid[s] = slot_state[s];
      if (block_end && inflight_head == 3'(s)) begin
        slot_mid[s] = SLOT_FULL;
      end
      if (unload_end && unload_open_slot == 3'(s)) begin
        slot_mid[s] = SLOT_FREE;
      end
    end
  end

  // Load dispatch
  // A load with no beats at all is dropped from the queue without a start.
  assign load_act_used = (load_head.act_beats != '0);
  assign load_wgt_used = (load_head.wgt_beats != '0);
  assign load_act_ok   = !load_act_used || act_mid[load_head.act_buf] == BUF_FREE || act_mid[load_head.act_buf] == BUF_LOADING;
  assign load_wgt_ok   = !load_wgt_used || wgt_mid[load_head.wgt_buf] == BUF_FREE || wgt_mid[load_head.wgt_buf] == BUF_LOADING;

  // The load unit raises ld_busy only after the edge that carries ld_start.
  assign load_go = !load_queue_empty
                && (load_act_used || load_wgt_used)
                && !ld_busy
                && !ld_start
                && (!act_open_full || act_end)
                && (!wgt_open_full || wgt_end)
                && load_act_ok
                && load_wgt_ok;

  assign load_queue_pop = load_go || (!load_queue_empty && !load_act_used && !load_wgt_used);

  // Compute dispatch and start gap
  // gap - 1 = max(K(n) - 1, K(n) - K(n+1) + 31), and the second term wins when K(n+1) <= 32.
  assign gap_minus_1 = (compute_head.k_minus_1 < 8'd32) ? (9'(last_k_minus_1) + 9'd31 - 9'(compute_head.k_minus_1)) : 9'(last_k_minus_1);
  assign gap_ok      = (elapsed >= gap_minus_1);

  assign compute_go = !compute_queue_empty
                   && act_mid[compute_head.act_buf] == BUF_LOADED
                   && wgt_mid[compute_head.wgt_buf] == BUF_LOADED
                   && slot_mid[compute_head.slot] == SLOT_FREE
                   && !bypass_pending
                   && gap_ok;

  // Unload dispatch
  assign unload_go = !unload_queue_empty
                  && slot_mid[unload_head] == SLOT_FULL
                  && !ul_busy
                  && !ul_start
                  && (!unload_open || unload_end);

  // Buffer and slot states
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        act_state[b] <= BUF_FREE;
        wgt_state[b] <= BUF_FREE;
      end
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        act_state[b] <= act_mid[b];
        wgt_state[b] <= wgt_mid[b];
        if (compute_go && compute_head.act_buf == 1'(b)) begin
          act_state[b] <= BUF_IN_USE;
        end
        if (compute_go && compute_head.wgt_buf == 1'(b)) begin
          wgt_state[b] <= BUF_IN_USE;
        end
        if (load_go && load_act_used && load_head.act_buf == 1'(b)) begin
          act_state[b] <= BUF_LOADING;
        end
        if (load_go && load_wgt_used && load_head.wgt_buf == 1'(b)) begin
          wgt_state[b] <= BUF_LOADING;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= slot_mid[s];
        if (compute_go && compute_head.slot == 3'(s)) begin
          slot_state[s] <= SLOT_FILLING;
        end
        if (unload_go && unload_head == 3'(s)) begin
          slot_state[s] <= SLOT_UNLOADING;
        end
      end
    end
  end

  // Load start
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ld_start <= 1'b0;
    end else begin
      ld_start <= load_go;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_go) begin
      ld_act_buf    <= load_head.act_buf;
      ld_act_addr   <= load_head.act_addr;
      ld_act_beats  <= load_head.act_beats;
      ld_wgt_buf    <= load_head.wgt_buf;
      ld_wgt_addr   <= load_head.wgt_addr;
      ld_wgt_beats  <= load_head.wgt_beats;
    end
  end

  // Unload start
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ul_start    <= 1'b0;
      unload_open <= 1'b0;
    end else begin
      ul_start <= unload_go;
      if (unload_go) begin
        unload_open <= 1'b1;
      end else if (unload_end) begin
        unload_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (unload_go) begin
      ul_slot          <= unload_head;
      unload_open_slot <= unload_head;
    end
  end

  // Read stream
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_valid   <= 1'b0;
      rd_first   <= 1'b0;
      rd_last    <= 1'b0;
      rd_act_buf <= 1'b0;
      rd_wgt_buf <= 1'b0;
      blk_start  <= 1'b0;
    end else begin
      blk_start <= compute_go;
      if (compute_go) begin
        rd_valid   <= 1'b1;
        rd_first   <= 1'b1;
        rd_last    <= (compute_head.k_minus_1 == '0);
        rd_act_buf <= compute_head.act_buf;
        rd_wgt_buf <= compute_head.wgt_buf;
      end else if (rd_valid && !rd_last) begin
        rd_first <= 1'b0;
        rd_last  <= (rd_addr + 8'd1 == rd_k_minus_1);
      end else begin
        rd_valid <= 1'b0;
        rd_first <= 1'b0;
        rd_last  <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (compute_go) begin
      rd_addr        <= '0;
      rd_k_minus_1   <= compute_head.k_minus_1;
      rd_act_release <= compute_head.act_release;
      rd_wgt_release <= compute_head.wgt_release;
      blk_slot       <= compute_head.slot;
    end else if (rd_valid && !rd_last) begin
      rd_addr <= rd_addr + 8'd1;
    end
  end

  // Start gap counter
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      elapsed        <= ELAPSED_MAX;
      last_k_minus_1 <= '0;
    end else if (compute_go) begin
      elapsed        <= '0;
      last_k_minus_1 <= compute_head.k_minus_1;
    end else if (elapsed != ELAPSED_MAX) begin
      elapsed <= elapsed + 9'd1;
    end
  end

  // Active window, first MAC cycle to the latest one, gaps included
  // Blocks start at least K(n) cycles apart, so the new window always outlasts what is left
  // of the old one.
  logic        span_started;
  logic [31:0] span_cycles;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active_left  <= '0;
      span_started <= 1'b0;
      span_cycles  <= '0;
      active_count <= '0;
    end else begin
      if (compute_go) begin
        active_left <= 9'(compute_head.k_minus_1) + WINDOW_EXTRA;
      end else if (active_left != '0) begin
        active_left <= active_left - 9'd1;
      end
      if (active_clear) begin
        span_started <= 1'b0;
        span_cycles  <= '0;
        active_count <= '0;
      end else begin
        if (span_started || active_left != '0) begin
          span_cycles <= span_cycles + 32'd1;
        end
        if (active_left != '0) begin
          span_started <= 1'b1;
          active_count <= span_cycles + 32'd1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Rules checked in simulation
  a_load_on_free_buffer : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    load_go && load_act_used |-> (act_mid[load_head.act_buf] == BUF_FREE || act_mid[load_head.act_buf] == BUF_LOADING));
  a_load_on_free_weight : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    load_go && load_wgt_used |-> (wgt_mid[load_head.wgt_buf] == BUF_FREE || wgt_mid[load_head.wgt_buf] == BUF_LOADING));
  a_read_in_use : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    rd_valid |-> act_state[rd_act_buf] == BUF_IN_USE && wgt_state[rd_wgt_buf] == BUF_IN_USE);
  a_done_in_flight : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    blk_done |-> !inflight_empty);
  a_inflight_room : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    compute_go |-> !inflight_full);
  a_window_grows : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    compute_go |-> active_left <= 9'(compute_head.k_minus_1) + WINDOW_EXTRA + 9'd1);
`endif

endmodule
