// Tile of 4 rows by 9 physical columns of processing elements, the last of them
// a spare. A faulty column named by the bypass map is skipped by activations and
// drain slots through a 2:1 mux at every column input, and weights are remapped
// from logical to physical columns at the north edge and back at the south edge,
// so the spare takes the last logical column. The spare is clock-gated while no
// column is bypassed.
module mma_tile
  import mma_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [ROWS*8-1:0]      act_in_data,
  input  logic [ROWS*2-1:0]      act_in_res,
  input  logic [ROWS-1:0]        act_in_valid,
  input  logic [ROWS-1:0]        act_in_first,
  input  logic [ROWS-1:0]        act_in_last,
  output logic [ROWS*8-1:0]      act_out_data,
  output logic [ROWS*2-1:0]      act_out_res,
  output logic [ROWS-1:0]        act_out_valid,
  output logic [ROWS-1:0]        act_out_first,
  output logic [ROWS-1:0]        act_out_last,
  input  logic [ROWS*32-1:0]     drain_in_data,
  input  logic [ROWS*2-1:0]      drain_in_res,
  input  logic [ROWS-1:0]        drain_in_valid,
  output logic [ROWS*32-1:0]     drain_out_data,
  output logic [ROWS*2-1:0]      drain_out_res,
  output logic [ROWS-1:0]        drain_out_valid,
  input  logic [TILE_COLS*8-1:0] wgt_in_data,
  input  logic [TILE_COLS*2-1:0] wgt_in_res,
  input  logic [TILE_COLS-1:0]   wgt_in_valid,
  output logic [TILE_COLS*8-1:0] wgt_out_data,
  output logic [TILE_COLS*2-1:0] wgt_out_res,
  output logic [TILE_COLS-1:0]   wgt_out_valid,
  input  logic                   bypass_en,
  input  logic [2:0]             bypass_col,
  input  logic                   inject_strobe,
  input  logic [ROW_BITS-1:0]    inject_row,
  input  logic [2:0]             inject_col,
  input  logic [4:0]             inject_bit,
  input  logic                   scan_enable,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  localparam int SPARE = PHYS_COLS - 1;
  localparam int PES   = ROWS * PHYS_COLS;

  // bypass map
  logic       bypass_en_q;
  logic [2:0] bypass_col_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bypass_en_q  <= 1'b0;
      bypass_col_q <= 3'd0;
    end else begin
      bypass_en_q  <= bypass_en;
      bypass_col_q <= bypass_col;
    end
  end

  // column selects
  logic [PHYS_COLS-1:1] skip_west;
  logic [TILE_COLS-1:1] take_previous;
  logic [TILE_COLS-1:0] take_next;

  for (genvar p = 1; p < PHYS_COLS; p++) begin : g_skip_select
    assign skip_west[p] = bypass_en_q && (bypass_col_q == 3'(p - 1));
  end

  for (genvar p = 1; p < TILE_COLS; p++) begin : g_north_select
    assign take_previous[p] = bypass_en_q && (bypass_col_q < 3'(p));
  end

  for (genvar l = 0; l < TILE_COLS - 1; l++) begin : g_south_select
    assign take_next[l] = bypass_en_q && (bypass_col_q <= 3'(l));
  end

  assign take_next[TILE_COLS-1] = bypass_en_q;

  // injection request
  logic                 inject_armed_q;
  logic                 inject_done;
  logic [ROW_BITS-1:0]  inject_row_q;
  logic [2:0]           inject_column_q;
  logic [4:0]           inject_bit_q;
  logic [3:0]           inject_physical;
  logic [31:0]          inject_mask;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inject_armed_q  <= 1'b0;
      inject_row_q    <= '0;
      inject_column_q <= 3'd0;
      inject_bit_q    <= 5'd0;
    end else begin
      if (inject_strobe) begin
        inject_armed_q  <= 1'b1;
        inject_row_q    <= inject_row;
        inject_column_q <= inject_col;
        inject_bit_q    <= inject_bit;
      end else if (inject_done) begin
        inject_armed_q  <= 1'b0;
      end
    end
  end

  // The logical column is mapped when the PE completes, through the map in
  // force then, so a bypass write between arming and completion is honoured.
  assign inject_physical = (bypass_en_q && inject_column_q >= bypass_col_q) ? 4'(inject_column_q) + 4'd1 : 4'(inject_column_q);

  assign inject_mask = 32'd1 << inject_bit_q;
  assign inject_done = |(pe_inject & pe_completed);

  // spare column clock, open during reset so its control flops clear
  logic spare_enable;
  logic spare_clk;

  assign spare_enable = bypass_en_q | ~core_rst_n;

  mma_clock_gate u_spare_gate (
    .clk        (core_clk),
    .enable     (spare_enable),
    .test_enable(scan_enable),
    .gated_clk  (spare_clk)
  );

  // lanes leaving each PE, PE (i, p) at index i * PHYS_COLS + p
  logic [PES*ACT_LANE-1:0]   act_lane;
  logic [PES*WGT_LANE-1:0]   wgt_lane;
  logic [PES*DRAIN_LANE-1:0] drain_lane;
  logic [PES-1:0]            pe_busy;
  logic [PES-1:0]            pe_completed;
  logic [PES-1:0]            pe_inject;

  // array
  for (genvar p = 0; p < PHYS_COLS; p++) begin : g_col
    logic            column_clk;
    logic            operand_clk;
    logic            product_clk;
    logic            sum_clk;
    logic            drain_clk;
    logic [ROWS-1:0] operand_wake;
    logic [ROWS-1:0] product_wake;
    logic [ROWS-1:0] sum_wake;
    logic [ROWS-1:0] drain_wake;

    if (p == SPARE) begin : g_spare_clock
      assign column_clk = spare_clk;
    end else begin : g_core_clock
      assign column_clk = core_clk;
    end

    // Stage gates, one per stage for the whole column. The rows of a column run at most
    // three cycles apart, so a stage takes data only around its own rows' blocks; a row
    // whose data is not valid in such a cycle takes values that its valid flag disowns.
    mma_clock_gate u_operand_gate (
      .clk        (column_clk),
      .enable     (|operand_wake),
      .test_enable(scan_enable),
      .gated_clk  (operand_clk)
    );

    mma_clock_gate u_product_gate (
      .clk        (column_clk),
      .enable     (|product_wake),
      .test_enable(scan_enable),
      .gated_clk  (product_clk)
    );

    mma_clock_gate u_sum_gate (
      .clk        (column_clk),
      .enable     (|sum_wake),
      .test_enable(scan_enable),
      .gated_clk  (sum_clk)
    );

    mma_clock_gate u_drain_gate (
      .clk        (column_clk),
      .enable     (|drain_wake),
      .test_enable(scan_enable),
      .gated_clk  (drain_clk)
    );

    for (genvar i = 0; i < ROWS; i++) begin : g_row
      localparam int N = i * PHYS_COLS + p;

      logic [ACT_LANE-1:0]   west_act;
      logic [DRAIN_LANE-1:0] west_drain;
      logic [WGT_LANE-1:0]   north_wgt;
      logic [ACT_LANE-1:0]   east_act;
      logic [WGT_LANE-1:0]   south_wgt;
      logic [DRAIN_LANE-1:0] east_drain;

      // west input
      if (p < 2) begin : g_west_port
        logic [ACT_LANE-1:0]   port_act;
        logic [DRAIN_LANE-1:0] port_drain;

        assign port_act   = {act_in_last[i], act_in_first[i], act_in_valid[i], act_in_res[2*i +: 2], act_in_data[8*i +: 8]};
        assign port_drain = {drain_in_valid[i], drain_in_res[2*i +: 2], drain_in_data[32*i +: 32]};

        if (p == 0) begin : g_first
          assign west_act   = port_act;
          assign west_drain = port_drain;
        end else begin : g_second
          assign west_act   = skip_west[p] ? port_act : act_lane[ACT_LANE*(N-1) +: ACT_LANE];
          assign west_drain = skip_west[p] ? port_drain : drain_lane[DRAIN_LANE*(N-1) +: DRAIN_LANE];
        end
      end else begin : g_west_pe
        assign west_act   = skip_west[p] ? act_lane[ACT_LANE*(N-2) +: ACT_LANE] : act_lane[ACT_LANE*(N-1) +: ACT_LANE];
        assign west_drain = skip_west[p] ? drain_lane[DRAIN_LANE*(N-2) +: DRAIN_LANE] : drain_lane[DRAIN_LANE*(N-1) +: DRAIN_LANE];
      end

      // north input, remapped from logical columns on the top row
      if (i > 0) begin : g_north_pe
        assign north_wgt = wgt_lane[WGT_LANE*(N-PHYS_COLS) +: WGT_LANE];
      end else if (p == 0) begin : g_north_first
        assign north_wgt = {wgt_in_valid[0], wgt_in_res[1:0], wgt_in_data[7:0]};
      end else if (p == SPARE) begin : g_north_spare
        assign north_wgt = {wgt_in_valid[p-1], wgt_in_res[2*(p-1) +: 2], wgt_in_data[8*(p-1) +: 8]};
      end else begin : g_north_remap
        assign north_wgt = take_previous[p] ? {wgt_in_valid[p-1], wgt_in_res[2*(p-1) +: 2], wgt_in_data[8*(p-1) +: 8]} : {wgt_in_valid[p], wgt_in_res[2*p +: 2], wgt_in_data[8*p +: 8]};
      end

      mma_pe u_pe (
        .clk            (column_clk),
        .operand_clk    (operand_clk),
        .product_clk    (product_clk),
        .sum_clk        (sum_clk),
        .drain_clk      (drain_clk),
        .rst_n          (core_rst_n),
        .act_in_data    (west_act[7:0]),
        .act_in_res     (west_act[9:8]),
        .act_in_valid   (west_act[10]),
        .act_in_first   (west_act[11]),
        .act_in_last    (west_act[12]),
        .act_out_data   (east_act[7:0]),
        .act_out_res    (east_act[9:8]),
        .act_out_valid  (east_act[10]),
        .act_out_first  (east_act[11]),
        .act_out_last   (east_act[12]),
        .wgt_in_data    (north_wgt[7:0]),
        .wgt_in_res     (north_wgt[9:8]),
        .wgt_in_valid   (north_wgt[10]),
        .wgt_out_data   (south_wgt[7:0]),
        .wgt_out_res    (south_wgt[9:8]),
        .wgt_out_valid  (south_wgt[10]),
        .drain_in_data  (west_drain[31:0]),
        .drain_in_res   (west_drain[33:32]),
        .drain_in_valid (west_drain[34]),
        .drain_out_data (east_drain[31:0]),
        .drain_out_res  (east_drain[33:32]),
        .drain_out_valid(east_drain[34]),
        .inject_flip    (pe_inject[N] ? inject_mask : 32'd0),
        .completed      (pe_completed[N]),
        .operand_wake   (operand_wake[i]),
        .product_wake   (product_wake[i]),
        .sum_wake       (sum_wake[i]),
        .drain_wake     (drain_wake[i]),
        .busy           (pe_busy[N])
      );

      assign pe_inject[N] = inject_armed_q && (inject_row_q == ROW_BITS'(i)) && (inject_physical == 4'(p));

      assign act_lane[ACT_LANE*N +: ACT_LANE]       = east_act;
      assign wgt_lane[WGT_LANE*N +: WGT_LANE]       = south_wgt;
      assign drain_lane[DRAIN_LANE*N +: DRAIN_LANE] = east_drain;
    end
  end

  // east outputs skip the spare unless it is in use
  for (genvar i = 0; i < ROWS; i++) begin : g_east
    localparam int LAST = i * PHYS_COLS + SPARE - 1;

    logic [ACT_LANE-1:0]   act_east;
    logic [DRAIN_LANE-1:0] drain_east;

    assign act_east   = bypass_en_q ? act_lane[ACT_LANE*(LAST+1) +: ACT_LANE] : act_lane[ACT_LANE*LAST +: ACT_LANE];
    assign drain_east = bypass_en_q ? drain_lane[DRAIN_LANE*(LAST+1) +: DRAIN_LANE] : drain_lane[DRAIN_LANE*LAST +: DRAIN_LANE];

    assign act_out_data[8*i +: 8]     = act_east[7:0];
    assign act_out_res[2*i +: 2]      = act_east[9:8];
    assign act_out_valid[i]           = act_east[10];
    assign act_out_first[i]           = act_east[11];
    assign act_out_last[i]            = act_east[12];
    assign drain_out_data[32*i +: 32] = drain_east[31:0];
    assign drain_out_res[2*i +: 2]    = drain_east[33:32];
    assign drain_out_valid[i]         = drain_east[34];
  end

  // south outputs, remapped back to logical columns
  for (genvar l = 0; l < TILE_COLS; l++) begin : g_south
    localparam int BOTTOM = (ROWS - 1) * PHYS_COLS + l;

    logic [WGT_LANE-1:0] wgt_south;

    assign wgt_south = take_next[l] ? wgt_lane[WGT_LANE*(BOTTOM+1) +: WGT_LANE] : wgt_lane[WGT_LANE*BOTTOM +: WGT_LANE];

    assign wgt_out_data[8*l +: 8]  = wgt_south[7:0];
    assign wgt_out_res[2*l +: 2]   = wgt_south[9:8];
    assign wgt_out_valid[l]        = wgt_south[10];
  end

  // the flow stitches the scan chains
  assign scan_out = '0;

  // rules
  logic map_change;
  logic tile_idle;

  assign map_change = (bypass_en != bypass_en_q) || (bypass_en && (bypass_col != bypass_col_q));
  assign tile_idle  = ~|pe_busy && ~|act_in_valid && ~|wgt_in_valid && ~|drain_in_valid;

  map_static: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    !map_change || tile_idle);

endmodule
