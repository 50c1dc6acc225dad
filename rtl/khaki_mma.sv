// Khaki-MMA top level.
// Sixteen tiles in a 4 x 4 grid take activations from the west and weights from the north,
// and their drain chains leave the east edge into the collector. The sequencer drives the
// operand SRAMs straight from its read stream registers, and the SRAM output feeds the row and
// column feeders one cycle later. Configuration reaches the core from the ring node through
// one request and acknowledge handshake.
module khaki_mma
  import mma_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  // command port
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [63:0]           cmd_data,

  // load port
  input  logic                  load_valid,
  output logic                  load_ready,
  input  logic [BEAT-1:0]       load_data,

  // unload port
  output logic                  unload_valid,
  input  logic                  unload_ready,
  output logic [BEAT-1:0]       unload_data,
  output logic                  unload_last,

  // interrupt
  output logic                  irq_fault,

  // configuration ring
  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,
  input  logic [2:0]            ring_node_id,

  // scan
  // the last five scan inputs reach the top's own chains, which layout stitches
  input  logic                  scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0] scan_out
);

  localparam int TILES = GRID_ROWS * GRID_COLS;
  localparam int UNITS = 8;

  // unit reset index
  localparam int RST_SEQUENCER  = 0;
  localparam int RST_LOAD       = 1;
  localparam int RST_UNLOAD     = 2;
  localparam int RST_COLLECTOR  = 3;
  localparam int RST_ROW_FEEDER = 4;
  localparam int RST_COL_FEEDER = 5;
  localparam int RST_CONFIG     = 6;
  localparam int RST_TOP        = 7;

  // resets
  logic             core_rst_sync_n;
  logic             ring_rst_sync_n;
  logic             port_rst_sync_n;
  logic [TILES-1:0] tile_rst_n;
  logic [UNITS-1:0] unit_rst_n;

  // sequencer
  logic        seq_cmd_ready;
  logic        rd_valid;
  logic [7:0]  rd_addr;
  logic        rd_first;
  logic        rd_last;
  logic        rd_act_buf;
  logic        rd_wgt_buf;
  logic        blk_start;
  logic [2:0]  blk_slot;
  logic        blk_done;
  logic        array_empty;
  logic [31:0] active_count;

  // load unit
  logic         ld_start;
  logic         ld_act_buf;
  logic [7:0]   ld_act_addr;
  logic [7:0]   ld_act_beats;
  logic         ld_wgt_buf;
  logic [7:0]   ld_wgt_addr;
  logic [8:0]   ld_wgt_beats;
  logic         ld_busy;
  logic         ld_act_end;
  logic         ld_wgt_end;
  logic         unit_load_ready;
  logic         act_wr_en;
  logic         act_wr_buf;
  logic [7:0]   act_wr_addr;
  logic [ACT_WORD-1:0] act_wr_data;
  logic         wgt_wr_en;
  logic         wgt_wr_buf;
  logic [7:0]   wgt_wr_addr;
  logic [WGT_WORD-1:0] wgt_wr_data;

  // unload unit
  logic                      ul_start;
  logic [2:0]                ul_slot;
  logic                      ul_busy;
  logic                      ul_reads_done;
  logic [GRID_ROWS-1:0]      ul_rd_en;
  logic [7:0]                ul_rd_addr;
  logic [GRID_ROWS*RES_WORD-1:0] ul_rd_data;
  logic                      unit_unload_valid;

  // collector
  logic [GRID_ROWS-1:0]          res_wr_en;
  logic [GRID_ROWS*8-1:0]        res_wr_addr;
  logic [GRID_ROWS*RES_WORD-1:0] res_wr_data;
  logic                          err_valid;
  logic [3:0]                    err_row;
  logic [4:0]                    err_col;
  logic [7:0]                    err_count;
  logic                          err_clear;

  // configuration
  logic                ring_req;
  logic [7:0]          ring_addr;
  logic [31:0]         ring_wdata;
  logic                ring_write;
  logic                ring_ack;
  logic [31:0]         ring_rdata;
  logic                ring_error;
  logic                core_in_reset;
  logic                bypass_pending;
  logic [63:0]         bypass_map;
  logic                irq_enable;
  logic [TILES-1:0]    inject_strobe;
  logic [ROW_BITS-1:0] inject_row;
  logic [2:0]          inject_col;
  logic [4:0]          inject_bit;
  logic                active_clear;
  logic                node_out_valid;
  logic                irq_flag;

  // operand buffers
  logic [1:0]          act_read;
  logic [1:0]          act_write;
  logic [1:0]          wgt_read;
  logic [1:0]          wgt_write;
  logic [ACT_WORD-1:0] act_rdata [2];
  logic [WGT_WORD-1:0] wgt_rdata [2];

  // read stream aligned with SRAM data
  logic feed_valid;
  logic feed_first;
  logic feed_last;
  logic feed_act_buf;
  logic feed_wgt_buf;

  // feeders
  logic [ARRAY_ROWS*8-1:0] row_act_data;
  logic [ARRAY_ROWS*2-1:0] row_act_res;
  logic [ARRAY_ROWS-1:0]   row_act_valid;
  logic [ARRAY_ROWS-1:0]   row_act_first;
  logic [ARRAY_ROWS-1:0]   row_act_last;
  logic [ARRAY_COLS*8-1:0] col_wgt_data;
  logic [ARRAY_COLS*2-1:0] col_wgt_res;
  logic [ARRAY_COLS-1:0]   col_wgt_valid;

  // tile grid, each array indexed [tile row][tile column]
  logic [ROWS*8-1:0]        act_in_data    [GRID_ROWS][GRID_COLS];
  logic [ROWS*2-1:0]        act_in_res     [GRID_ROWS][GRID_COLS];
  logic [ROWS-1:0]          act_in_valid   [GRID_ROWS][GRID_COLS];
  logic [ROWS-1:0]          act_in_first   [GRID_ROWS][GRID_COLS];
  logic [ROWS-1:0]          act_in_last    [GRID_ROWS][GRID_COLS];
  logic [ROWS*8-1:0]        act_out_data   [GRID_ROWS][GRID_COLS];
  logic [ROWS*2-1:0]        act_out_res    [GRID_ROWS][GRID_COLS];
  logic [ROWS-1:0]          act_out_valid  [GRID_ROWS][GRID_COLS];
  logic [ROWS-1:0]          act_out_first  [GRID_ROWS][GRID_COLS];
  logic [ROWS-1:0]          act_out_last   [GRID_ROWS][GRID_COLS];
  logic [ROWS*32-1:0]       drain_in_data  [GRID_ROWS][GRID_COLS];
  logic [ROWS*2-1:0]        drain_in_res   [GRID_ROWS][GRID_COLS];
  logic [ROWS-1:0]          drain_in_valid [GRID_ROWS][GRID_COLS];
  logic [ROWS*32-1:0]       drain_out_data [GRID_ROWS][GRID_COLS];
  logic [ROWS*2-1:0]        drain_out_res  [GRID_ROWS][GRID_COLS];
  logic [ROWS-1:0]          drain_out_valid[GRID_ROWS][GRID_COLS];
  logic [TILE_COLS*8-1:0]   wgt_in_data    [GRID_ROWS][GRID_COLS];
  logic [TILE_COLS*2-1:0]   wgt_in_res     [GRID_ROWS][GRID_COLS];
  logic [TILE_COLS-1:0]     wgt_in_valid   [GRID_ROWS][GRID_COLS];
  logic [TILE_COLS*8-1:0]   wgt_out_data   [GRID_ROWS][GRID_COLS];
  logic [TILE_COLS*2-1:0]   wgt_out_res    [GRID_ROWS][GRID_COLS];
  logic [TILE_COLS-1:0]     wgt_out_valid  [GRID_ROWS][GRID_COLS];
  logic [TILE_CHAINS-1:0]   tile_scan_in   [GRID_ROWS][GRID_COLS];
  logic [TILE_CHAINS-1:0]   tile_scan_out  [GRID_ROWS][GRID_COLS];
  logic [ARRAY_ROWS*32-1:0] east_drain_data;
  logic [ARRAY_ROWS*2-1:0]  east_drain_res;
  logic [ARRAY_ROWS-1:0]    east_drain_valid;

  // Reset synchronizers
  mma_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_out_n(core_rst_sync_n)
  );

  mma_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .rst_out_n(ring_rst_sync_n)
  );

  // A third synchronizer next to the south pins gates the port handshakes, so they
  // fall with the reset port; they rise only once the unit behind them is out of reset.
  mma_reset_sync u_port_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_out_n(port_rst_sync_n)
  );

  // Reset distribution
  // Every unit and tile takes the synchronized reset through a two-flop stage of its
  // own, placed with it. Each stage clears at once, so nothing runs from a random
  // start before the reset arrives, and all of them release in the same cycle.
  for (genvar u = 0; u < UNITS; u++) begin : g_unit_reset
    mma_reset_sync u_unit_reset (
      .clk      (core_clk),
      .rst_in_n (core_rst_sync_n),
      .rst_out_n(unit_rst_n[u])
    );
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile_reset
    mma_reset_sync u_tile_reset (
      .clk      (core_clk),
      .rst_in_n (core_rst_sync_n),
      .rst_out_n(tile_rst_n[t])
    );
  end

  // Configuration copies, one a tile row, placed beside it
  // Injection and bypass fields reach all sixteen tiles from the north strip, and no
  // buffer can stand inside the grid, so each tile row takes them from a register of
  // its own. Injection arrives one cycle later; a bypass change still lands long
  // before the next block's first operands, since no compute starts while it waits.
  logic [GRID_ROWS-1:0][4*GRID_COLS-1:0] row_bypass_q;
  logic [GRID_ROWS-1:0][GRID_COLS-1:0]   row_strobe_q;
  logic [GRID_ROWS-1:0][ROW_BITS-1:0]    row_inject_row_q;
  logic [GRID_ROWS-1:0][2:0]             row_inject_col_q;
  logic [GRID_ROWS-1:0][4:0]             row_inject_bit_q;

  for (genvar r = 0; r < GRID_ROWS; r++) begin : g_row_config
    always_ff @(posedge core_clk) begin
      if (!unit_rst_n[RST_CONFIG]) begin
        row_bypass_q[r] <= '0;
        row_strobe_q[r] <= '0;
      end else begin
        row_bypass_q[r] <= bypass_map[4*GRID_COLS*r +: 4*GRID_COLS];
        row_strobe_q[r] <= inject_strobe[GRID_COLS*r +: GRID_COLS];
      end
    end

    always_ff @(posedge core_clk) begin
      row_inject_row_q[r] <= inject_row;
      row_inject_col_q[r] <= inject_col;
      row_inject_bit_q[r] <= inject_bit;
    end
  end

  // Command stage by the south pins, ahead of the long way north to the sequencer
  logic        cmd_stage_full;
  logic        cmd_stage_empty;
  logic [63:0] cmd_stage_data;
  logic        cmd_stage_live;

  // The port reset can end a cycle or two before the unit resets do, so the stage
  // takes commands only once it is out of reset itself.
  always_ff @(posedge core_clk) begin
    if (!unit_rst_n[RST_TOP]) begin
      cmd_stage_live <= 1'b0;
    end else begin
      cmd_stage_live <= 1'b1;
    end
  end

  mma_fifo #(
    .WIDTH    (64),
    .ADDR_BITS(1)
  ) u_cmd_stage (
    .clk      (core_clk),
    .rst_n    (unit_rst_n[RST_TOP]),
    .push     (cmd_valid && cmd_ready),
    .push_data(cmd_data),
    .pop      (seq_cmd_ready && !cmd_stage_empty),
    .head     (cmd_stage_data),
    .empty    (cmd_stage_empty),
    .full     (cmd_stage_full)
  );

  // Sequencer
  mma_sequencer u_sequencer (
    .core_clk      (core_clk),
    .rst_n         (unit_rst_n[RST_SEQUENCER]),
    .cmd_valid     (!cmd_stage_empty),
    .cmd_ready     (seq_cmd_ready),
    .cmd_data      (cmd_stage_data),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_first      (rd_first),
    .rd_last       (rd_last),
    .rd_act_buf    (rd_act_buf),
    .rd_wgt_buf    (rd_wgt_buf),
    .blk_start     (blk_start),
    .blk_slot      (blk_slot),
    .blk_done      (blk_done),
    .ld_start      (ld_start),
    .ld_act_buf    (ld_act_buf),
    .ld_act_addr   (ld_act_addr),
    .ld_act_beats  (ld_act_beats),
    .ld_wgt_buf    (ld_wgt_buf),
    .ld_wgt_addr   (ld_wgt_addr),
    .ld_wgt_beats  (ld_wgt_beats),
    .ld_busy       (ld_busy),
    .ld_act_end    (ld_act_end),
    .ld_wgt_end    (ld_wgt_end),
    .ul_start      (ul_start),
    .ul_slot       (ul_slot),
    .ul_busy       (ul_busy),
    .ul_reads_done (ul_reads_done),
    .bypass_pending(bypass_pending),
    .array_empty   (array_empty),
    .active_count  (active_count),
    .active_clear  (active_clear)
  );

  // Load unit
  mma_load_unit u_load (
    .core_clk    (core_clk),
    .rst_n       (unit_rst_n[RST_LOAD]),
    .ld_start    (ld_start),
    .ld_act_buf  (ld_act_buf),
    .ld_act_addr (ld_act_addr),
    .ld_act_beats(ld_act_beats),
    .ld_wgt_buf  (ld_wgt_buf),
    .ld_wgt_addr (ld_wgt_addr),
    .ld_wgt_beats(ld_wgt_beats),
    .ld_busy     (ld_busy),
    .ld_act_end  (ld_act_end),
    .ld_wgt_end  (ld_wgt_end),
    .load_valid  (load_valid),
    .load_ready  (unit_load_ready),
    .load_data   (load_data),
    .act_wr_en   (act_wr_en),
    .act_wr_buf  (act_wr_buf),
    .act_wr_addr (act_wr_addr),
    .act_wr_data (act_wr_data),
    .wgt_wr_en   (wgt_wr_en),
    .wgt_wr_buf  (wgt_wr_buf),
    .wgt_wr_addr (wgt_wr_addr),
    .wgt_wr_data (wgt_wr_data)
  );

  // Operand buffers
  // A buffer is read by the sequencer or written by the load unit. The buffer states keep the
  // two apart, and the assertions below check it.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      act_read[b]  = rd_valid && (rd_act_buf == 1'(b));
      act_write[b] = act_wr_en && (act_wr_buf == 1'(b));
      wgt_read[b]  = rd_valid && (rd_wgt_buf == 1'(b));
      wgt_write[b] = wgt_wr_en && (wgt_wr_buf == 1'(b));
    end
  end

  mma_sram_256x128 u_act_buf_0 (
    .clk  (core_clk),
    .ce   (act_read[0] || act_write[0]),
    .we   (act_write[0]),
    .addr (act_write[0] ? act_wr_addr : rd_addr),
    .wdata(act_wr_data),
    .rdata(act_rdata[0])
  );

  mma_sram_256x128 u_act_buf_1 (
    .clk  (core_clk),
    .ce   (act_read[1] || act_write[1]),
    .we   (act_write[1]),
    .addr (act_write[1] ? act_wr_addr : rd_addr),
    .wdata(act_wr_data),
    .rdata(act_rdata[1])
  );

  mma_sram_256x256 u_wgt_buf_0 (
    .clk  (core_clk),
    .ce   (wgt_read[0] || wgt_write[0]),
    .we   (wgt_write[0]),
    .addr (wgt_write[0] ? wgt_wr_addr : rd_addr),
    .wdata(wgt_wr_data),
    .rdata(wgt_rdata[0])
  );

  mma_sram_256x256 u_wgt_buf_1 (
    .clk  (core_clk),
    .ce   (wgt_read[1] || wgt_write[1]),
    .we   (wgt_write[1]),
    .addr (wgt_write[1] ? wgt_wr_addr : rd_addr),
    .wdata(wgt_wr_data),
    .rdata(wgt_rdata[1])
  );

  // Read stream flags, one cycle behind the SRAM address
  always_ff @(posedge core_clk) begin
    if (!unit_rst_n[RST_TOP]) begin
      feed_valid   <= 1'b0;
      feed_first   <= 1'b0;
      feed_last    <= 1'b0;
      feed_act_buf <= 1'b0;
      feed_wgt_buf <= 1'b0;
    end else begin
      feed_valid   <= rd_valid;
      feed_first   <= rd_first;
      feed_last    <= rd_last;
      feed_act_buf <= rd_act_buf;
      feed_wgt_buf <= rd_wgt_buf;
    end
  end

  // Feeders
  mma_row_feeder u_row_feeder (
    .core_clk   (core_clk),
    .rst_n      (unit_rst_n[RST_ROW_FEEDER]),
    .scan_enable(scan_enable),
    .in_valid   (feed_valid),
    .in_first   (feed_first),
    .in_last    (feed_last),
    .in_data    (feed_act_buf ? act_rdata[1] : act_rdata[0]),
    .act_data   (row_act_data),
    .act_res    (row_act_res),
    .act_valid  (row_act_valid),
    .act_first  (row_act_first),
    .act_last   (row_act_last)
  );

  mma_col_feeder u_col_feeder (
    .core_clk   (core_clk),
    .rst_n      (unit_rst_n[RST_COL_FEEDER]),
    .scan_enable(scan_enable),
    .in_valid   (feed_valid),
    .in_data    (feed_wgt_buf ? wgt_rdata[1] : wgt_rdata[0]),
    .wgt_data   (col_wgt_data),
    .wgt_res    (col_wgt_res),
    .wgt_valid  (col_wgt_valid)
  );

  // Tile grid wiring
  // Activations and drain run east, weights south, and each row of tiles forms its own
  // scan chains from west to east.
  for (genvar r = 0; r < GRID_ROWS; r++) begin : g_grid_row
    for (genvar c = 0; c < GRID_COLS; c++) begin : g_grid_col
      if (c == 0) begin : g_west
        assign act_in_data[r][c]    = row_act_data[ROWS*8*r +: ROWS*8];
        assign act_in_res[r][c]     = row_act_res[ROWS*2*r +: ROWS*2];
        assign act_in_valid[r][c]   = row_act_valid[ROWS*r +: ROWS];
        assign act_in_first[r][c]   = row_act_first[ROWS*r +: ROWS];
        assign act_in_last[r][c]    = row_act_last[ROWS*r +: ROWS];
        assign drain_in_data[r][c]  = '0;
        assign drain_in_res[r][c]   = '0;
        assign drain_in_valid[r][c] = '0;
        assign tile_scan_in[r][c]   = scan_in[TILE_CHAINS*r +: TILE_CHAINS];
      end else begin : g_inner_west
        assign act_in_data[r][c]    = act_out_data[r][c-1];
        assign act_in_res[r][c]     = act_out_res[r][c-1];
        assign act_in_valid[r][c]   = act_out_valid[r][c-1];
        assign act_in_first[r][c]   = act_out_first[r][c-1];
        assign act_in_last[r][c]    = act_out_last[r][c-1];
        assign drain_in_data[r][c]  = drain_out_data[r][c-1];
        assign drain_in_res[r][c]   = drain_out_res[r][c-1];
        assign drain_in_valid[r][c] = drain_out_valid[r][c-1];
        assign tile_scan_in[r][c]   = tile_scan_out[r][c-1];
      end
      if (r == 0) begin : g_north
        assign wgt_in_data[r][c]  = col_wgt_data[TILE_COLS*8*c +: TILE_COLS*8];
        assign wgt_in_res[r][c]   = col_wgt_res[TILE_COLS*2*c +: TILE_COLS*2];
        assign wgt_in_valid[r][c] = col_wgt_valid[TILE_COLS*c +: TILE_COLS];
      end else begin : g_inner_north
        assign wgt_in_data[r][c]  = wgt_out_data[r-1][c];
        assign wgt_in_res[r][c]   = wgt_out_res[r-1][c];
        assign wgt_in_valid[r][c] = wgt_out_valid[r-1][c];
      end
    end
  end

  // Tiles
  mma_tile u_tile_0_0 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[0]),
    .act_in_data    (act_in_data[0][0]),
    .act_in_res     (act_in_res[0][0]),
    .act_in_valid   (act_in_valid[0][0]),
    .act_in_first   (act_in_first[0][0]),
    .act_in_last    (act_in_last[0][0]),
    .act_out_data   (act_out_data[0][0]),
    .act_out_res    (act_out_res[0][0]),
    .act_out_valid  (act_out_valid[0][0]),
    .act_out_first  (act_out_first[0][0]),
    .act_out_last   (act_out_last[0][0]),
    .drain_in_data  (drain_in_data[0][0]),
    .drain_in_res   (drain_in_res[0][0]),
    .drain_in_valid (drain_in_valid[0][0]),
    .drain_out_data (drain_out_data[0][0]),
    .drain_out_res  (drain_out_res[0][0]),
    .drain_out_valid(drain_out_valid[0][0]),
    .wgt_in_data    (wgt_in_data[0][0]),
    .wgt_in_res     (wgt_in_res[0][0]),
    .wgt_in_valid   (wgt_in_valid[0][0]),
    .wgt_out_data   (wgt_out_data[0][0]),
    .wgt_out_res    (wgt_out_res[0][0]),
    .wgt_out_valid  (wgt_out_valid[0][0]),
    .bypass_en      (row_bypass_q[0][3]),
    .bypass_col     (row_bypass_q[0][2:0]),
    .inject_strobe  (row_strobe_q[0][0]),
    .inject_row     (row_inject_row_q[0]),
    .inject_col     (row_inject_col_q[0]),
    .inject_bit     (row_inject_bit_q[0]),
    .scan_enable    (scan_enable),
    .scan_in        (tile_scan_in[0][0]),
    .scan_out       (tile_scan_out[0][0])
  );

  mma_tile u_tile_0_1 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[1]),
    .act_in_data    (act_in_data[0][1]),
    .act_in_res     (act_in_res[0][1]),
    .act_in_valid   (act_in_valid[0][1]),
    .act_in_first   (act_in_first[0][1]),
    .act_in_last    (act_in_last[0][1]),
    .act_out_data   (act_out_data[0][1]),
    .act_out_res    (act_out_res[0][1]),
    .act_out_valid  (act_out_valid[0][1]),
    .act_out_first  (act_out_first[0][1]),
    .act_out_last   (act_out_last[0][1]),
    .drain_in_data  (drain_in_data[0][1]),
    .drain_in_res   (drain_in_res[0][1]),
    .drain_in_valid (drain_in_valid[0][1]),
    .drain_out_data (drain_out_data[0][1]),
    .drain_out_res  (drain_out_res[0][1]),
    .drain_out_valid(drain_out_valid[0][1]),
    .wgt_in_data    (wgt_in_data[0][1]),
    .wgt_in_res     (wgt_in_res[0][1]),
    .wgt_in_valid   (wgt_in_valid[0][1]),
    .wgt_out_data   (wgt_out_data[0][1]),
    .wgt_out_res    (wgt_out_res[0][1]),
    .wgt_out_valid  (wgt_out_valid[0][1]),
    .bypass_en      (row_bypass_q[0][7]),
    .bypass_col     (row_bypass_q[0][6:4]),
    .inject_strobe  (row_strobe_q[0][1]),
    .inject_row     (row_inject_row_q[0]),
    .inject_col     (row_inject_col_q[0]),
    .inject_bit     (row_inject_bit_q[0]),
    .scan_enable    (scan_enable),
    .scan_in        (tile_scan_in[0][1]),
    .scan_out       (tile_scan_out[0][1])
  );

  mma_tile u_tile_0_2 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[2]),
    .act_in_data    (act_in_data[0][2]),
    .act_in_res     (act_in_res[0][2]),
    .act_in_valid   (act_in_valid[0][2]),
    .act_in_first   (act_in_first[0][2]),
    .act_in_last    (act_in_last[0][2]),
    .act_out_data   (act_out_data[0][2]),
    .act_out_res    (act_out_res[0][2]),
    .act_out_valid  (act_out_valid[0][2]),
    .act_out_first  (act_out_first[0][2]),
    .act_out_last   (act_out_last[0][2]),
    .drain_in_data  (drain_in_data[0][2]),
    .drain_in_res   (drain_in_res[0][2]),
    .drain_in_valid (drain_in_valid[0][2]),
    .drain_out_data (drain_out_data[0][2]),
    .drain_out_res  (drain_out_res[0][2]),
    .drain_out_valid(drain_out_valid[0][2]),
    .wgt_in_data    (wgt_in_data[0][2]),
    .wgt_in_res     (wgt_in_res[0][2]),
    .wgt_in_valid   (wgt_in_valid[0][2]),
    .wgt_out_data   (wgt_out_data[0][2]),
    .wgt_out_res    (wgt_out_res[0][2]),
    .wgt_out_valid  (wgt_out_valid[0][2]),
    .bypass_en      (row_bypass_q[0][11]),
    .bypass_col     (row_bypass_q[0][10:8]),
    .inject_strobe  (row_strobe_q[0][2]),
    .inject_row     (row_inject_row_q[0]),
    .inject_col     (row_inject_col_q[0]),
    .inject_bit     (row_inject_bit_q[0]),
    .scan_enable    (scan_enable),
    .scan_in        (tile_scan_in[0][2]),
    .scan_out       (tile_scan_out[0][2])
  );

  mma_tile u_tile_0_3 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[3]),
    .act_in_data    (act_in_data[0][3]),
    .act_in_res     (act_in_res[0][3]),
    .act_in_valid   (act_in_valid[0][3]),
    .act_in_first   (act_in_first[0][3]),
    .act_in_last    (act_in_last[0][3]),
    .act_out_data   (act_out_data[0][3]),
    .act_out_res    (act_out_res[0][3]),
    .act_out_valid  (act_out_valid[0][3]),
    .act_out_first  (act_out_first[0][3]),
    .act_out_last   (act_out_last[0][3]),
    .drain_in_data  (drain_in_data[0][3]),
    .drain_in_res   (drain_in_res[0][3]),
    .drain_in_valid (drain_in_valid[0][3]),
    .drain_out_data (drain_out_data[0][3]),
    .drain_out_res  (drain_out_res[0][3]),
    .drain_out_valid(drain_out_valid[0][3]),
    .wgt_in_data    (wgt_in_data[0][3]),
    .wgt_in_res     (wgt_in_res[0][3]),
    .wgt_in_valid   (wgt_in_valid[0][3]),
    .wgt_out_data   (wgt_out_data[0][3]),
    .wgt_out_res    (wgt_out_res[0][3]),
    .wgt_out_valid  (wgt_out_valid[0][3]),
    .bypass_en      (row_bypass_q[0][15]),
    .bypass_col     (row_bypass_q[0][14:12]),
    .inject_strobe  (row_strobe_q[0][3]),
    .inject_row     (row_inject_row_q[0]),
    .inject_col     (row_inject_col_q[0]),
    .inject_bit     (row_inject_bit_q[0]),
    .scan_enable    (scan_enable),
    .scan_in        (tile_scan_in[0][3]),
    .scan_out       (tile_scan_out[0][3])
  );

  mma_tile u_tile_1_0 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[4]),
    .act_in_data    (act_in_data[1][0]),
    .act_in_res     (act_in_res[1][0]),
    .act_in_valid   (act_in_valid[1][0]),
    .act_in_first   (act_in_first[1][0]),
    .act_in_last    (act_in_last[1][0]),
    .act_out_data   (act_out_data[1][0]),
    .act_out_res    (act_out_res[1][0]),
    .act_out_valid  (act_out_valid[1][0]),
    .act_out_first  (act_out_first[1][0]),
    .act_out_last   (act_out_last[1][0]),
    .drain_in_data  (drain_in_data[1][0]),
    .drain_in_res   (drain_in_res[1][0]),
    .drain_in_valid (drain_in_valid[1][0]),
    .drain_out_data (drain_out_data[1][0]),
    .drain_out_res  (drain_out_res[1][0]),
    .drain_out_valid(drain_out_valid[1][0]),
    .wgt_in_data    (wgt_in_data[1][0]),
    .wgt_in_res     (wgt_in_res[1][0]),
    .wgt_in_valid   (wgt_in_valid[1][0]),
    .wgt_out_data   (wgt_out_data[1][0]),
    .wgt_out_res    (wgt_out_res[1][0]),
    .wgt_out_valid  (wgt_out_valid[1][0]),
    .bypass_en      (row_bypass_q[1][3]),
    .bypass_col     (row_bypass_q[1][2:0]),
    .inject_strobe  (row_strobe_q[1][0]),
    .inject_row     (row_inject_row_q[1]),
    .inject_col     (row_inject_col_q[1]),
    .inject_bit     (row_inject_bit_q[1]),
    .scan_enable    (scan_enable),
    .scan_in        (tile_scan_in[1][0]),
    .scan_out       (tile_scan_out[1][0])
  );

  mma_tile u_tile_1_1 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[5]),
    .act_in_data    (act_in_data[1][1]),
    .act_in_res     (act_in_res[1][1]),
    .act_in_valid   (act_in_valid[1][1]),
    .act_in_first   (act_in_first[1][1]),
    .act_in_last    (act_in_last[1][1]),
    .act_out_data   (act_out_data[1][1]),
    .act_out_res    (act_out_res[1][1]),
    .act_out_valid  (act_out_valid[1][1]),
    .act_out_first  (act_out_first[1][1]),
    .act_out_last   (act_out_last[1][1]),
    .drain_in_data  (drain_in_data[1][1]),
    .drain_in_res   (drain_in_res[1][1]),
    .drain_in_valid (drain_in_valid[1][1]),
    .drain_out_data (drain_out_data[1][1]),
    .drain_out_res  (drain_out_res[1][1]),
    .drain_out_valid(drain_out_valid[1][1]),
    .wgt_in_data    (wgt_in_data[1][1]),
    .wgt_in_res     (wgt_in_res[1][1]),
    .wgt_in_valid   (wgt_in_valid[1][1]),
    .wgt_out_data   (wgt_out_data[1][1]),
    .wgt_out_res    (wgt_out_res[1][1]),
    .wgt_out_valid  (wgt_out_valid[1][1]),
    .bypass_en      (row_bypass_q[1][7]),
    .bypass_col     (row_bypass_q[1][6:4]),
    .inject_strobe  (row_strobe_q[1][1]),
    .inject_row     (row_inject_row_q[1]),
    .inject_col     (row_inject_col_q[1]),
    .inject_bit     (row_inject_bit_q[1]),
    .scan_enable    (scan_enable),
    .scan_in        (tile_scan_in[1][1]),
    .scan_out       (tile_scan_out[1][1])
  );

  mma_tile u_tile_1_2 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[6]),
    .act_in_data    (act_in_data[1][2]),
    .act_in_res     (act_in_res[1][2]),
    .act_in_valid   (act_in_valid[1][2]),
    .act_in_first   (act_in_first[1][2]),
    .act_in_last    (act_in_last[1][2]),
    .act_out_data   (act_out_data[1][2]),
    .act_out_res    (act_out_res[1][2]),
    .act_out_valid  (act_out_valid[1][2]),
    .act_out_first  (act_out_first[1][2]),
    .act_out_last   (act_out_last[1][2]),
    .drain_in_data  (drain_in_data[1][2]),
    .drain_in_res   (drain_in_res[1][2]),
    .drain_in_valid (drain_in_valid[1][2]),
    .drain_out_data (drain_out_data[1][2]),
    .drain_out_res  (drain_out_res[1][2]),
    .drain_out_valid(drain_out_valid[1][2]),
    .wgt_in_data    (wgt_in_data[1][2]),
    .wgt_in_res     (wgt_in_res[1][2]),
    .wgt_in_valid   (wgt_in_valid[1][2]),
    .wgt_out_data   (wgt_out_data[1][2]),
    .wgt_out_res    (wgt_out_res[1][2]),
    .wgt_out_valid  (wgt_out_valid[1][2]),
    .bypass_en      (row_bypass_q[1][11]),
    .bypass_col     (row_bypass_q[1][10:8]),
    .inject_strobe  (row_strobe_q[1][2]),
    .inject_row     (row_inject_row_q[1]),
    .inject_col     (row_inject_col_q[1]),
    .inject_bit     (row_inject_bit_q[1]),
    .scan_enable    (scan_enable),
    .scan_in        (tile_scan_in[1][2]),
    .scan_out       (tile_scan_out[1][2])
  );

  mma_tile u_tile_1_3 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[7]),
    .act_in_data    (act_in_data[1][3]),
    .act_in_res     (act_in_res[1][3]),
    .act_in_valid   (act_in_valid[1][3]),
    .act_in_first   (act_in_first[1][3]),
    .act_in_last    (act_in_last[1][3]),
    .act_out_data   (act_out_data[1][3]),
    .act_out_res    (act_out_res[1][3]),
    .act_out_valid  (act_out_valid[1][3]),
    .act_out_first  (act_out_first[1][3]),
    .act_out_last   (act_out_last[1][3]),
    .drain_in_data  (drain_in_data[1][3]),
    .drain_in_res   (drain_in_res[1][3]),
    .drain_in_valid (drain_in_valid[1][3]),
    .drain_out_data (drain_out_data[1][3]),
    .drain_out_res  (drain_out_res[1][3]),
    .drain_out_valid(drain_out_valid[1][3]),
    .wgt_in_data    (wgt_in_data[1][3]),
    .wgt_in_res     (wgt_in_res[1][3]),
    .wgt_in_valid   (wgt_in_valid[1][3]),
    .wgt_out_data   (wgt_out_data[1][3]),
    .wgt_out_res    (wgt_out_res[1][3]),
    .wgt_out_valid  (wgt_out_valid[1][3]),
    .bypass_en      (row_bypass_q[1][15]),
    .bypass_col     (row_bypass_q[1][14:12]),
    .inject_strobe  (row_strobe_q[1][3]),
    .inject_row     (row_inject_row_q[1]),
    .inject_col     (row_inject_col_q[1]),
    .inject_bit     (row_inject_bit_q[1]),
    .scan_enable    (scan_enable),
    .scan_in        (tile_scan_in[1][3]),
    .scan_out       (tile_scan_out[1][3])
  );

  mma_tile u_tile_2_0 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[8]),
    .act_in_data    (act_in_data[2][0]),
    .act_in_res     (act_in_res[2][0]),
    .act_in_valid   (act_in_valid[2][0]),
    .act_in_first   (act_in_first[2][0]),
    .act_in_last    (act_in_last[2][0]),
    .act_out_data   (act_out_data[2][0]),
    .act_out_res    (act_out_res[2][0]),
    .act_out_valid  (act_out_valid[2][0]),
    .act_out_first  (act_out_first[2][0]),
    .act_out_last   (act_out_last[2][0]),
    .drain_in_data  (drain_in_data[2][0]),
    .drain_in_res   (drain_in_res[2][0]),
    .drain_in_valid (drain_in_valid[2][0]),
    .drain_out_data (drain_out_data[2][0]),
    .drain_out_res  (drain_out_res[2][0]),
    .drain_out_valid(drain_out_valid[2][0]),
    .wgt_in_data    (wgt_in_data[2][0]),
    .wgt_in_res     (wgt_in_res[2][0]),
    .wgt_in_valid   (wgt_in_valid[2][0]),
    .wgt_out_data   (wgt_out_data[2][0]),
    .wgt_out_res    (wgt_out_res[2][0]),
    .wgt_out_valid  (wgt_out_valid[2][0]),
    .bypass_en      (row_bypass_q[2][3]),
    .bypass_col     (row_bypass_q[2][2:0]),
    .inject_strobe  (row_strobe_q[2][0]),
    .inject_row     (row_inject_row_q[2]),
    .inject_col     (row_inject_col_q[2]),
    .inject_bit     (row_inject_bit_q[2]),
    .scan_enable    (scan_enable),
    .scan_in        (tile_scan_in[2][0]),
    .scan_out       (tile_scan_out[2][0])
  );

  mma_tile u_tile_2_1 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[9]),
    .act_in_data    (act_in_data[2][1]),
    .act_in_res     (act_in_res[2][1]),
    .act_in_valid   (act_in_valid[2][1]),
    .act_in_first   (act_in_first[2][1]),
    .act_in_last    (act_in_last[2][1]),
    .act_out_data   (act_out_data[2][1]),
    .act_out_res    (act_out_res[2][1]),
    .act_out_valid  (act_out_valid[2][1]),
    .act_out_first  (act_out_first[2][1]),
    .act_out_last   (act_out_last[2][1]),
    .drain_in_data  (drain_in_data[2][1]),
    .drain_in_res   (drain_in_res[2][1]),
    .drain_in_valid (drain_in_valid[2][1]),
    .drain_out_data (drain_out_data[2][1]),
    .drain_out_res  (drain_out_res[2][1]),
    .drain_out_valid(drain_out_valid[2][1]),
    .wgt_in_data    (wgt_in_data[2][1]),
    .wgt_in_res     (wgt_in_res[2][1]),
    .wgt_in_valid   (wgt_in_valid[2][1]),
    .wgt_out_data   (wgt_out_data[2][1]),
    .wgt_out_res    (wgt_out_res[2][1]),
    .wgt_out_valid  (wgt_out_valid[2][1]),
    .bypass_en      (row_bypass_q[2][7]),
    .bypass_col     (row_bypass_q[2][6:4]),
    .inject_strobe  (row_strobe_q[2][1]),
    .inject_row     (row_inject_row_q[2]),
    .inject_col     (row_inject_col_q[2]),
    .inject_bit     (row_inject_bit_q[2]),
    .scan_enable    (scan_enable),
    .scan_in        (tile_scan_in[2][1]),
    .scan_out       (tile_scan_out[2][1])
  );

  mma_tile u_tile_2_2 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[10]),
    .act_in_data    (act_in_data[2][2]),
    .act_in_res     (act_in_res[2][2]),
    .act_in_valid   (act_in_valid[2][2]),
    .act_in_first   (act_in_first[2][2]),
    .act_in_last    (act_in_last[2][2]),
    .act_out_data   (act_out_data[2][2]),
    .act_out_res    (act_out_res[2][2]),
    .act_out_valid  (act_out_valid[2][2]),
    .act_out_first  (act_out_first[2][2]),
    .act_out_last   (act_out_last[2][2]),
    .drain_in_data  (drain_in_data[2][2]),
    .drain_in_res   (drain_in_res[2][2]),
    .drain_in_valid (drain_in_valid[2][2]),
    .drain_out_data (drain_out_data[2][2]),
    .drain_out_res  (drain_out_res[2][2]),
    .drain_out_valid(drain_out_valid[2][2]),
    .wgt_in_data    (wgt_in_data[2][2]),
    .wgt_in_res     (wgt_in_res[2][2]),
    .wgt_in_valid   (wgt_in_valid[2][2]),
    .wgt_out_data   (wgt_out_data[2][2]),
    .wgt_out_res    (wgt_out_res[2][2]),
    .wgt_out_valid  (wgt_out_valid[2][2]),
    .bypass_en      (row_bypass_q[2][11]),
    .bypass_col     (row_bypass_q[2][10:8]),
    .inject_strobe  (row_strobe_q[2][2]),
    .inject_row     (row_inject_row_q[2]),
    .inject_col     (row_inject_col_q[2]),
    .inject_bit     (row_inject_bit_q[2]),
    .scan_enable    (scan_enable),
    .scan_in        (tile_scan_in[2][2]),
    .scan_out       (tile_scan_out[2][2])
  );

  mma_tile u_tile_2_3 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[11]),
    .act_in_data    (act_in_data[2][3]),
    .act_in_res     (act_in_res[2][3]),
    .act_in_valid   (act_in_valid[2][3]),
    .act_in_first   (act_in_first[2][3]),
    .act_in_last    (act_in_last[2][3]),
    .act_out_data   (act_out_data[2][3]),
    .act_out_res    (act_out_res[2][3]),
    .act_out_valid  (act_out_valid[2][3]),
    .act_out_first  (act_out_first[2][3]),
    .act_out_last   (act_out_last[2][3]),
    .drain_in_data  (drain_in_data[2][3]),
    .drain_in_res   (drain_in_res[2][3]),
    .drain_in_valid (drain_in_valid[2][3]),
    .drain_out_data (drain_out_data[2][3]),
    .drain_out_res  (drain_out_res[2][3]),
    .drain_out_valid(drain_out_valid[2][3]),
    .wgt_in_data    (wgt_in_data[2][3]),
    .wgt_in_res     (wgt_in_res[2][3]),
    .wgt_in_valid   (wgt_in_valid[2][3]),
    .wgt_out_data   (wgt_out_data[2][3]),
    .wgt_out_res    (wgt_out_res[2][3]),
    .wgt_out_valid  (wgt_out_valid[2][3]),
    .bypass_en      (row_bypass_q[2][15]),
    .bypass_col     (row_bypass_q[2][14:12]),
    .inject_strobe  (row_strobe_q[2][3]),
    .inject_row     (row_inject_row_q[2]),
    .inject_col     (row_inject_col_q[2]),
    .inject_bit     (row_inject_bit_q[2]),
    .scan_enable    (scan_enable),
    .scan_in        (tile_scan_in[2][3]),
    .scan_out       (tile_scan_out[2][3])
  );

  mma_tile u_tile_3_0 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[12]),
    .act_in_data    (act_in_data[3][0]),
    .act_in_res     (act_in_res[3][0]),
    .act_in_valid   (act_in_valid[3][0]),
    .act_in_first   (act_in_first[3][0]),
    .act_in_last    (act_in_last[3][0]),
    .act_out_data   (act_out_data[3][0]),
    .act_out_res    (act_out_res[3][0]),
    .act_out_valid  (act_out_valid[3][0]),
    .act_out_first  (act_out_first[3][0]),
    .act_out_last   (act_out_last[3][0]),
    .drain_in_data  (drain_in_data[3][0]),
    .drain_in_res   (drain_in_res[3][0]),
    .drain_in_valid (drain_in_valid[3][0]),
    .drain_out_data (drain_out_data[3][0]),
    .drain_out_res  (drain_out_res[3][0]),
    .drain_out_valid(drain_out_valid[3][0]),
    .wgt_in_data    (wgt_in_data[3][0]),
    .wgt_in_res     (wgt_in_res[3][0]),
    .wgt_in_valid   (wgt_in_valid[3][0]),
    .wgt_out_data   (wgt_out_data[3][0]),
    .wgt_out_res    (wgt_out_res[3][0]),
    .wgt_out_valid  (wgt_out_valid[3][0]),
    .bypass_en      (row_bypass_q[3][3]),
    .bypass_col     (row_bypass_q[3][2:0]),
    .inject_strobe  (row_strobe_q[3][0]),
    .inject_row     (row_inject_row_q[3]),
    .inject_col     (row_inject_col_q[3]),
    .inject_bit     (row_inject_bit_q[3]),
    .scan_enable    (scan_enable),
    .scan_in        (tile_scan_in[3][0]),
    .scan_out       (tile_scan_out[3][0])
  );

  mma_tile u_tile_3_1 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[13]),
    .act_in_data    (act_in_data[3][1]),
    .act_in_res     (act_in_res[3][1]),
    .act_in_valid   (act_in_valid[3][1]),
    .act_in_first   (act_in_first[3][1]),
    .act_in_last    (act_in_last[3][1]),
    .act_out_data   (act_out_data[3][1]),
    .act_out_res    (act_out_res[3][1]),
    .act_out_valid  (act_out_valid[3][1]),
    .act_out_first  (act_out_first[3][1]),
    .act_out_last   (act_out_last[3][1]),
    .drain_in_data  (drain_in_data[3][1]),
    .drain_in_res   (drain_in_res[3][1]),
    .drain_in_valid (drain_in_valid[3][1]),
    .drain_out_data (drain_out_data[3][1]),
    .drain_out_res  (drain_out_res[3][1]),
    .drain_out_valid(drain_out_valid[3][1]),
    .wgt_in_data    (wgt_in_data[3][1]),
    .wgt_in_res     (wgt_in_res[3][1]),
    .wgt_in_valid   (wgt_in_valid[3][1]),
    .wgt_out_data   (wgt_out_data[3][1]),
    .wgt_out_res    (wgt_out_res[3][1]),
    .wgt_out_valid  (wgt_out_valid[3][1]),
    .bypass_en      (row_bypass_q[3][7]),
    .bypass_col     (row_bypass_q[3][6:4]),
    .inject_strobe  (row_strobe_q[3][1]),
    .inject_row     (row_inject_row_q[3]),
    .inject_col     (row_inject_col_q[3]),
    .inject_bit     (row_inject_bit_q[3]),
    .scan_enable    (scan_enable),
    .scan_in        (tile_scan_in[3][1]),
    .scan_out       (tile_scan_out[3][1])
  );

  mma_tile u_tile_3_2 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[14]),
    .act_in_data    (act_in_data[3][2]),
    .act_in_res     (act_in_res[3][2]),
    .act_in_valid   (act_in_valid[3][2]),
    .act_in_first   (act_in_first[3][2]),
    .act_in_last    (act_in_last[3][2]),
    .act_out_data   (act_out_data[3][2]),
    .act_out_res    (act_out_res[3][2]),
    .act_out_valid  (act_out_valid[3][2]),
    .act_out_first  (act_out_first[3][2]),
    .act_out_last   (act_out_last[3][2]),
    .drain_in_data  (drain_in_data[3][2]),
    .drain_in_res   (drain_in_res[3][2]),
    .drain_in_valid (drain_in_valid[3][2]),
    .drain_out_data (drain_out_data[3][2]),
    .drain_out_res  (drain_out_res[3][2]),
    .drain_out_valid(drain_out_valid[3][2]),
    .wgt_in_data    (wgt_in_data[3][2]),
    .wgt_in_res     (wgt_in_res[3][2]),
    .wgt_in_valid   (wgt_in_valid[3][2]),
    .wgt_out_data   (wgt_out_data[3][2]),
    .wgt_out_res    (wgt_out_res[3][2]),
    .wgt_out_valid  (wgt_out_valid[3][2]),
    .bypass_en      (row_bypass_q[3][11]),
    .bypass_col     (row_bypass_q[3][10:8]),
    .inject_strobe  (row_strobe_q[3][2]),
    .inject_row     (row_inject_row_q[3]),
    .inject_col     (row_inject_col_q[3]),
    .inject_bit     (row_inject_bit_q[3]),
    .scan_enable    (scan_enable),
    .scan_in        (tile_scan_in[3][2]),
    .scan_out       (tile_scan_out[3][2])
  );

  mma_tile u_tile_3_3 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[15]),
    .act_in_data    (act_in_data[3][3]),
    .act_in_res     (act_in_res[3][3]),
    .act_in_valid   (act_in_valid[3][3]),
    .act_in_first   (act_in_first[3][3]),
    .act_in_last    (act_in_last[3][3]),
    .act_out_data   (act_out_data[3][3]),
    .act_out_res    (act_out_res[3][3]),
    .act_out_valid  (act_out_valid[3][3]),
    .act_out_first  (act_out_first[3][3]),
    .act_out_last   (act_out_last[3][3]),
    .drain_in_data  (drain_in_data[3][3]),
    .drain_in_res   (drain_in_res[3][3]),
    .drain_in_valid (drain_in_valid[3][3]),
    .drain_out_data (drain_out_data[3][3]),
    .drain_out_res  (drain_out_res[3][3]),
    .drain_out_valid(drain_out_valid[3][3]),
    .wgt_in_data    (wgt_in_data[3][3]),
    .wgt_in_res     (wgt_in_res[3][3]),
    .wgt_in_valid   (wgt_in_valid[3][3]),
    .wgt_out_data   (wgt_out_data[3][3]),
    .wgt_out_res    (wgt_out_res[3][3]),
    .wgt_out_valid  (wgt_out_valid[3][3]),
    .bypass_en      (row_bypass_q[3][15]),
    .bypass_col     (row_bypass_q[3][14:12]),
    .inject_strobe  (row_strobe_q[3][3]),
    .inject_row     (row_inject_row_q[3]),
    .inject_col     (row_inject_col_q[3]),
    .inject_bit     (row_inject_bit_q[3]),
    .scan_enable    (scan_enable),
    .scan_in        (tile_scan_in[3][3]),
    .scan_out       (tile_scan_out[3][3])
  );

  // Drain collector
  for (genvar r = 0; r < GRID_ROWS; r++) begin : g_east_edge
    assign east_drain_data[ROWS*32*r +: ROWS*32] = drain_out_data[r][GRID_COLS-1];
    assign east_drain_res[ROWS*2*r +: ROWS*2]    = drain_out_res[r][GRID_COLS-1];
    assign east_drain_valid[ROWS*r +: ROWS]      = drain_out_valid[r][GRID_COLS-1];
  end

  mma_collector u_collector (
    .core_clk   (core_clk),
    .rst_n      (unit_rst_n[RST_COLLECTOR]),
    .drain_data (east_drain_data),
    .drain_res  (east_drain_res),
    .drain_valid(east_drain_valid),
    .blk_start  (blk_start),
    .blk_slot   (blk_slot),
    .blk_done   (blk_done),
    .wr_en      (res_wr_en),
    .wr_addr    (res_wr_addr),
    .wr_data    (res_wr_data),
    .err_valid  (err_valid),
    .err_row    (err_row),
    .err_col    (err_col),
    .err_count  (err_count),
    .err_clear  (err_clear)
  );

  // Result buffers
  // A collector write takes the buffer, and the unload unit sees it on wr_busy and waits.
  mma_sram_256x128 u_res_buf_0 (
    .clk  (core_clk),
    .ce   (res_wr_en[0] || ul_rd_en[0]),
    .we   (res_wr_en[0]),
    .addr (res_wr_en[0] ? res_wr_addr[7:0] : ul_rd_addr),
    .wdata(res_wr_data[RES_WORD*0 +: RES_WORD]),
    .rdata(ul_rd_data[RES_WORD*0 +: RES_WORD])
  );

  mma_sram_256x128 u_res_buf_1 (
    .clk  (core_clk),
    .ce   (res_wr_en[1] || ul_rd_en[1]),
    .we   (res_wr_en[1]),
    .addr (res_wr_en[1] ? res_wr_addr[15:8] : ul_rd_addr),
    .wdata(res_wr_data[RES_WORD*1 +: RES_WORD]),
    .rdata(ul_rd_data[RES_WORD*1 +: RES_WORD])
  );

  mma_sram_256x128 u_res_buf_2 (
    .clk  (core_clk),
    .ce   (res_wr_en[2] || ul_rd_en[2]),
    .we   (res_wr_en[2]),
    .addr (res_wr_en[2] ? res_wr_addr[23:16] : ul_rd_addr),
    .wdata(res_wr_data[RES_WORD*2 +: RES_WORD]),
    .rdata(ul_rd_data[RES_WORD*2 +: RES_WORD])
  );

  mma_sram_256x128 u_res_buf_3 (
    .clk  (core_clk),
    .ce   (res_wr_en[3] || ul_rd_en[3]),
    .we   (res_wr_en[3]),
    .addr (res_wr_en[3] ? res_wr_addr[31:24] : ul_rd_addr),
    .wdata(res_wr_data[RES_WORD*3 +: RES_WORD]),
    .rdata(ul_rd_data[RES_WORD*3 +: RES_WORD])
  );

  // Unload unit
  mma_unload_unit u_unload (
    .core_clk     (core_clk),
    .rst_n        (unit_rst_n[RST_UNLOAD]),
    .ul_start     (ul_start),
    .ul_slot      (ul_slot),
    .ul_busy      (ul_busy),
    .ul_reads_done(ul_reads_done),
    .rd_en        (ul_rd_en),
    .rd_addr      (ul_rd_addr),
    .rd_data      (ul_rd_data),
    .wr_busy      (res_wr_en),
    .unload_valid (unit_unload_valid),
    .unload_ready (unload_ready),
    .unload_data  (unload_data),
    .unload_last  (unload_last)
  );

  // Configuration registers
  mma_config u_config (
    .core_clk      (core_clk),
    .rst_n         (unit_rst_n[RST_CONFIG]),
    .ring_req      (ring_req),
    .ring_addr     (ring_addr),
    .ring_wdata    (ring_wdata),
    .ring_write    (ring_write),
    .ring_ack      (ring_ack),
    .ring_rdata    (ring_rdata),
    .ring_error    (ring_error),
    .core_in_reset (core_in_reset),
    .bypass_pending(bypass_pending),
    .array_empty   (array_empty),
    .bypass_map    (bypass_map),
    .irq_enable    (irq_enable),
    .inject_strobe (inject_strobe),
    .inject_row    (inject_row),
    .inject_col    (inject_col),
    .inject_bit    (inject_bit),
    .err_valid     (err_valid),
    .err_row       (err_row),
    .err_col       (err_col),
    .err_count     (err_count),
    .err_clear     (err_clear),
    .active_count  (active_count),
    .active_clear  (active_clear)
  );

  // Ring node
  mma_ring_node u_ring (
    .ring_clk      (ring_clk),
    .rst_n         (ring_rst_sync_n),
    .ring_node_id  (ring_node_id),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(node_out_valid),
    .ring_out_data (ring_out_data),
    .ring_req      (ring_req),
    .ring_addr     (ring_addr),
    .ring_wdata    (ring_wdata),
    .ring_write    (ring_write),
    .ring_ack      (ring_ack),
    .ring_rdata    (ring_rdata),
    .ring_error    (ring_error),
    .core_in_reset (core_in_reset)
  );

  // Interrupt
  always_ff @(posedge core_clk) begin
    if (!unit_rst_n[RST_TOP]) begin
      irq_flag <= 1'b0;
    end else begin
      irq_flag <= err_valid && irq_enable;
    end
  end

  // Port qualifiers
  // The synchronized reset falls as soon as its reset port does, so gating with it keeps
  // these outputs low from the start of a reset, before the first clock edge clears them.
  assign cmd_ready      = cmd_stage_live && !cmd_stage_full && port_rst_sync_n;
  assign load_ready     = unit_load_ready && port_rst_sync_n;
  assign unload_valid   = unit_unload_valid && port_rst_sync_n;
  assign irq_fault      = irq_flag && port_rst_sync_n;
  assign ring_out_valid = node_out_valid && ring_rst_sync_n;

  // Scan outputs
  // The top's own chains on the last five ports are stitched in layout.
  for (genvar r = 0; r < GRID_ROWS; r++) begin : g_scan_out
    assign scan_out[TILE_CHAINS*r +: TILE_CHAINS] = tile_scan_out[r][GRID_COLS-1];
  end
  assign scan_out[SCAN_PORTS-1:GRID_ROWS*TILE_CHAINS] = '0;

`ifndef SYNTHESIS
  // Buffer access rules
  for (genvar b = 0; b < 2; b++) begin : g_operand_check
    a_act_read_or_write : assert property (@(posedge core_clk) disable iff (unit_rst_n[RST_TOP] !== 1'b1)
      !(act_read[b] && act_write[b]));
    a_wgt_read_or_write : assert property (@(posedge core_clk) disable iff (unit_rst_n[RST_TOP] !== 1'b1)
      !(wgt_read[b] && wgt_write[b]));
  end
  for (genvar r = 0; r < GRID_ROWS; r++) begin : g_result_check
    a_res_write_or_read : assert property (@(posedge core_clk) disable iff (unit_rst_n[RST_TOP] !== 1'b1)
      !(res_wr_en[r] && ul_rd_en[r]));
  end
`endif

endmodule
