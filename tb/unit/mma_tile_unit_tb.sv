// Unit testbench of one tile against a cycle model of its ports
module mma_tile_unit_tb;
  import mma_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BLOCKS = 512;
  localparam int MAX_K      = 256;
  localparam int WEST_SLOTS = TILE_COLS;

  // pattern kinds
  localparam int RANDOM     = 0;
  localparam int MOST_PLUS  = 1;
  localparam int MOST_MINUS = 2;
  localparam int SMALL      = 3;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reset_request = 1'b1;

  logic [ROWS*8-1:0]      act_in_data;
  logic [ROWS*2-1:0]      act_in_res;
  logic [ROWS-1:0]        act_in_valid;
  logic [ROWS-1:0]        act_in_first;
  logic [ROWS-1:0]        act_in_last;
  logic [ROWS*8-1:0]      act_out_data;
  logic [ROWS*2-1:0]      act_out_res;
  logic [ROWS-1:0]        act_out_valid;
  logic [ROWS-1:0]        act_out_first;
  logic [ROWS-1:0]        act_out_last;
  logic [ROWS*32-1:0]     drain_in_data;
  logic [ROWS*2-1:0]      drain_in_res;
  logic [ROWS-1:0]        drain_in_valid;
  logic [ROWS*32-1:0]     drain_out_data;
  logic [ROWS*2-1:0]      drain_out_res;
  logic [ROWS-1:0]        drain_out_valid;
  logic [TILE_COLS*8-1:0] wgt_in_data;
  logic [TILE_COLS*2-1:0] wgt_in_res;
  logic [TILE_COLS-1:0]   wgt_in_valid;
  logic [TILE_COLS*8-1:0] wgt_out_data;
  logic [TILE_COLS*2-1:0] wgt_out_res;
  logic [TILE_COLS-1:0]   wgt_out_valid;
  logic                   bypass_en = 1'b0;
  logic [2:0]             bypass_col = 3'd0;
  logic                   bypass_en_next = 1'b0;
  logic [2:0]             bypass_col_next = 3'd0;
  logic                   inject_strobe;
  logic [ROW_BITS-1:0]    inject_row;
  logic [2:0]             inject_col;
  logic [4:0]             inject_bit;
  logic                   scan_enable = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  mma_tile dut (.*);

  always #0.5 core_clk = ~core_clk;

  // stale valids in the gated spare, which only the reset can clear
  for (genvar i = 0; i < ROWS; i++) begin : g_stale
    initial begin
      dut.bypass_en_q = 1'b0;
      dut.g_col[PHYS_COLS-1].g_row[i].u_pe.act_valid_q   = 1'b1;
      dut.g_col[PHYS_COLS-1].g_row[i].u_pe.wgt_valid_q   = 1'b1;
      dut.g_col[PHYS_COLS-1].g_row[i].u_pe.drain_valid_q = 1'b1;
      dut.g_col[PHYS_COLS-1].g_row[i].u_pe.pipe_valid_q  = 1'b1;
    end
  end

  // the bypassed column is broken, so nothing may come from it
  for (genvar p = 0; p < TILE_COLS; p++) begin : g_faulty
    for (genvar i = 0; i < ROWS; i++) begin : g_row
      always @(negedge core_clk) begin
        if (dut.bypass_en_q && dut.bypass_col_q == 3'(p)) begin
          dut.g_col[p].g_row[i].u_pe.act_data_q  = 8'($urandom);
          dut.g_col[p].g_row[i].u_pe.act_res_q   = 2'($urandom_range(0, 2));
          dut.g_col[p].g_row[i].u_pe.wgt_data_q  = 8'($urandom);
          dut.g_col[p].g_row[i].u_pe.wgt_res_q   = 2'($urandom_range(0, 2));
          dut.g_col[p].g_row[i].u_pe.pipe_data_q = $urandom;
          dut.g_col[p].g_row[i].u_pe.pipe_res_q  = 2'($urandom_range(0, 2));
        end
      end
    end
  end

  // block table
  int  block_count = 0;
  int  block_start [MAX_BLOCKS];
  int  block_depth [MAX_BLOCKS];
  bit  block_cancelled [MAX_BLOCKS];
  byte act_value [MAX_BLOCKS][ROWS][MAX_K];
  byte wgt_value [MAX_BLOCKS][MAX_K][TILE_COLS];
  int  west_value [MAX_BLOCKS][ROWS][WEST_SLOTS];
  int  first_live = 0;
  int  last_start = -1000;
  int  last_depth = 0;
  int  last_output = 0;

  // drain slots expected at the east edge, keyed by cycle and row
  logic [DRAIN_LANE-1:0] expect_drain [longint];

  // injection request for the driver
  int                  strobe_cycle = -1;
  logic [ROW_BITS-1:0] strobe_row;
  logic [2:0]          strobe_col;
  logic [4:0]          strobe_bit;

  int cycle = 0;
  int errors = 0;
  int slots_checked = 0;
  int operands_checked = 0;
  int flips_seen = 0;
  int flips_expected = 0;

  function automatic logic [1:0] residue(longint value);
    longint remainder;
    remainder = value % 3;
    if (remainder < 0) begin
      remainder = remainder + 3;
    end
    return 2'(remainder);
  endfunction

  function automatic longint slot_key(int at, int row);
    return longint'(at) * longint'(ROWS) + longint'(row);
  endfunction

  function automatic byte pattern_value(int kind, bit weight);
    byte value;
    case (kind)
      MOST_PLUS: value = -8'sd128;
      MOST_MINUS: value = weight ? 8'sd127 : -8'sd128;
      SMALL: value = byte'($signed(3'($urandom)));
      default: value = byte'($urandom);
    endcase
    return value;
  endfunction

  // block whose operand index k = x - start lies inside its depth
  function automatic int find_block(int x);
    for (int b = first_live; b < block_count; b++) begin
      if (block_start[b] > x) begin
        break;
      end
      if (!block_cancelled[b] && x < block_start[b] + block_depth[b]) begin
        return b;
      end
    end
    return -1;
  endfunction

  // add a block at the earliest start that the start gap allows
  function automatic int schedule_block(int depth, int kind, int earliest, int flip_row, int flip_col, int flip_bit);
    int b;
    int start;
    int gap;
    longint sum;
    logic [31:0] value;
    b = block_count;
    gap = (last_depth - depth + 32 > last_depth) ? last_depth - depth + 32 : last_depth;
    start = last_start + gap;
    if (start < earliest) begin
      start = earliest;
    end
    block_start[b] = start;
    block_depth[b] = depth;
    block_cancelled[b] = 1'b0;
    for (int k = 0; k < depth; k++) begin
      for (int i = 0; i < ROWS; i++) begin
        act_value[b][i][k] = pattern_value(kind, 1'b0);
      end
      for (int j = 0; j < TILE_COLS; j++) begin
        wgt_value[b][k][j] = pattern_value(kind, 1'b1);
      end
    end
    for (int i = 0; i < ROWS; i++) begin
      for (int j = 0; j < TILE_COLS; j++) begin
        sum = 0;
        for (int k = 0; k < depth; k++) begin
          sum = sum + longint'(act_value[b][i][k]) * longint'(wgt_value[b][k][j]);
        end
        value = 32'(sum);
        if (i == flip_row && j == flip_col) begin
          value = value ^ (32'd1 << flip_bit);
          flips_expected++;
        end
        expect_drain[slot_key(start + depth + 17 + i - j, i)] = {1'b1, residue(sum), value};
      end
      for (int m = 0; m < WEST_SLOTS; m++) begin
        west_value[b][i][m] = int'($urandom);
        expect_drain[slot_key(start + depth + 18 + i + m, i)] = {1'b1, residue(longint'(west_value[b][i][m])), 32'(west_value[b][i][m])};
      end
    end
    block_count++;
    last_start = start;
    last_depth = depth;
    if (start + depth + 18 + ROWS + WEST_SLOTS > last_output) begin
      last_output = start + depth + 18 + ROWS + WEST_SLOTS;
    end
    return start;
  endfunction

  // reset and bypass map come from registers, as in the top
  always @(posedge core_clk) begin
    cycle      <= cycle + 1;
    core_rst_n <= !reset_request;
    bypass_en  <= bypass_en_next;
    bypass_col <= bypass_col_next;
  end

  // operand, drain and injection drivers for the next cycle
  always @(posedge core_clk) begin
    int next_cycle;
    int b;
    int k;
    int m;
    next_cycle = cycle + 1;
    for (int i = 0; i < ROWS; i++) begin
      b = core_rst_n ? find_block(next_cycle + 1 - i) : -1;
      if (b >= 0) begin
        k = next_cycle + 1 - i - block_start[b];
        act_in_data[8*i +: 8] <= act_value[b][i][k];
        act_in_res[2*i +: 2]  <= residue(longint'(act_value[b][i][k]));
        act_in_valid[i]       <= 1'b1;
        act_in_first[i]       <= (k == 0);
        act_in_last[i]        <= (k == block_depth[b] - 1);
      end else begin
        act_in_data[8*i +: 8] <= 8'($urandom);
        act_in_res[2*i +: 2]  <= 2'($urandom);
        act_in_valid[i]       <= 1'b0;
        act_in_first[i]       <= 1'($urandom);
        act_in_last[i]        <= 1'($urandom);
      end
      drain_in_data[32*i +: 32] <= $urandom;
      drain_in_res[2*i +: 2]    <= 2'($urandom);
      drain_in_valid[i]         <= 1'b0;
      for (int n = first_live; n < block_count; n++) begin
        m = next_cycle - (block_start[n] + block_depth[n] + 2 + i);
        if (core_rst_n && !block_cancelled[n] && m >= 0 && m < WEST_SLOTS) begin
          drain_in_data[32*i +: 32] <= west_value[n][i][m];
          drain_in_res[2*i +: 2]    <= residue(longint'(west_value[n][i][m]));
          drain_in_valid[i]         <= 1'b1;
        end
      end
    end
    for (int l = 0; l < TILE_COLS; l++) begin
      b = core_rst_n ? find_block(next_cycle + 1 - l) : -1;
      if (b >= 0) begin
        k = next_cycle + 1 - l - block_start[b];
        wgt_in_data[8*l +: 8] <= wgt_value[b][k][l];
        wgt_in_res[2*l +: 2]  <= residue(longint'(wgt_value[b][k][l]));
        wgt_in_valid[l]       <= 1'b1;
      end else begin
        wgt_in_data[8*l +: 8] <= 8'($urandom);
        wgt_in_res[2*l +: 2]  <= 2'($urandom);
        wgt_in_valid[l]       <= 1'b0;
      end
    end
    if (next_cycle == strobe_cycle) begin
      inject_strobe <= 1'b1;
      inject_row    <= strobe_row;
      inject_col    <= strobe_col;
      inject_bit    <= strobe_bit;
    end else begin
      inject_strobe <= 1'b0;
      inject_row    <= ROW_BITS'($urandom);
      inject_col    <= 3'($urandom);
      inject_bit    <= 5'($urandom);
    end
    while (first_live < block_count && block_start[first_live] + block_depth[first_live] + 64 < cycle) begin
      first_live++;
    end
  end

  // east and south edges against the model
  always @(posedge core_clk) begin
    int b;
    int k;
    longint key;
    logic [DRAIN_LANE-1:0] got;
    if (core_rst_n) begin
      for (int i = 0; i < ROWS; i++) begin
        key = slot_key(cycle, i);
        got = {drain_out_valid[i], drain_out_res[2*i +: 2], drain_out_data[32*i +: 32]};
        if (expect_drain.exists(key)) begin
          if (got !== expect_drain[key]) begin
            $error("cycle %0d row %0d: drain %h, expected %h", cycle, i, got, expect_drain[key]);
            errors++;
          end
          if (got[33:32] != residue(longint'($signed(got[31:0])))) begin
            flips_seen++;
          end
          expect_drain.delete(key);
          slots_checked++;
        end else if (drain_out_valid[i]) begin
          $error("cycle %0d row %0d: unexpected drain slot %h", cycle, i, got);
          errors++;
        end

        b = find_block(cycle - i - (TILE_COLS - 1));
        if (b >= 0) begin
          k = cycle - i - (TILE_COLS - 1) - block_start[b];
          if (!act_out_valid[i] || act_out_data[8*i +: 8] != act_value[b][i][k] || act_out_res[2*i +: 2] != residue(longint'(act_value[b][i][k]))
              || act_out_first[i] != (k == 0) || act_out_last[i] != (k == block_depth[b] - 1)) begin
            $error("cycle %0d row %0d: east activation wrong", cycle, i);
            errors++;
          end
          operands_checked++;
        end else if (act_out_valid[i]) begin
          $error("cycle %0d row %0d: unexpected east activation", cycle, i);
          errors++;
        end
      end
      for (int l = 0; l < TILE_COLS; l++) begin
        b = find_block(cycle - (ROWS - 1) - l);
        if (b >= 0) begin
          k = cycle - (ROWS - 1) - l - block_start[b];
          if (!wgt_out_valid[l] || wgt_out_data[8*l +: 8] != wgt_value[b][k][l] || wgt_out_res[2*l +: 2] != residue(longint'(wgt_value[b][k][l]))) begin
            $error("cycle %0d column %0d: south weight wrong", cycle, l);
            errors++;
          end
          operands_checked++;
        end else if (wgt_out_valid[l]) begin
          $error("cycle %0d column %0d: unexpected south weight", cycle, l);
          errors++;
        end
      end
      if (scan_out != '0) begin
        $error("scan_out not tied low");
        errors++;
      end
    end
  end

  // test steps
  task automatic wait_until(int target);
    while (cycle < target) begin
      @(posedge core_clk);
    end
  endtask

  task automatic drain_all();
    wait_until(last_output + 4);
    if (expect_drain.num() != 0) begin
      $error("%0d expected drain slots never seen", expect_drain.num());
      errors++;
    end
  endtask

  task automatic set_bypass(bit enable, int column);
    drain_all();
    @(posedge core_clk);
    bypass_en_next  = enable;
    bypass_col_next = 3'(column);
    wait_until(cycle + 4);
  endtask

  task automatic mixed_blocks();
    void'(schedule_block(256, MOST_PLUS, cycle + 4, -1, 0, 0));
    void'(schedule_block(4, RANDOM, 0, -1, 0, 0));
    void'(schedule_block(1, RANDOM, 0, -1, 0, 0));
    void'(schedule_block(40, SMALL, 0, -1, 0, 0));
    void'(schedule_block(10, RANDOM, 0, -1, 0, 0));
    for (int n = 0; n < 4; n++) begin
      void'(schedule_block(int'($urandom_range(1, MAX_K)), RANDOM, 0, -1, 0, 0));
    end
    void'(schedule_block(256, MOST_MINUS, 0, -1, 0, 0));
    void'(schedule_block(3, RANDOM, 0, -1, 0, 0));
    drain_all();
  endtask

  task automatic inject_idle(bit enable, int column, int row, int logical, int flip_bit, int depth);
    set_bypass(enable, column);
    strobe_cycle = cycle + 2;
    strobe_row   = ROW_BITS'(row);
    strobe_col   = 3'(logical);
    strobe_bit   = 5'(flip_bit);
    wait_until(cycle + 6);
    void'(schedule_block(depth, RANDOM, cycle + 4, row, logical, flip_bit));
    void'(schedule_block(depth, RANDOM, 0, -1, 0, 0));
    drain_all();
  endtask

  initial begin
    int start;

    // reset from a random state, spare column gated off
    repeat (32) @(posedge core_clk);
    reset_request = 1'b0;
    wait_until(cycle + 4);

    // every depth without a bypass
    for (int depth = 1; depth <= MAX_K; depth++) begin
      void'(schedule_block(depth, (depth % 7 == 0) ? SMALL : RANDOM, cycle + 4, -1, 0, 0));
    end
    drain_all();
    mixed_blocks();

    // each column bypassed, then back to none
    for (int column = 0; column < TILE_COLS; column++) begin
      set_bypass(1'b1, column);
      mixed_blocks();
    end
    set_bypass(1'b0, 0);
    mixed_blocks();

    // injected bit flips, with and without a bypass
    inject_idle(1'b0, 0, 0, 0, 0, 1);
    inject_idle(1'b0, 0, 3, 7, 31, 256);
    inject_idle(1'b1, 3, 2, 3, 17, 20);
    inject_idle(1'b1, 3, 1, 2, 4, 9);
    inject_idle(1'b1, 0, 3, 7, 9, 64);
    inject_idle(1'b1, 7, 0, 7, 30, 33);
    inject_idle(1'b1, 7, 2, 6, 1, 2);
    for (int n = 0; n < 8; n++) begin
      inject_idle(1'($urandom), int'($urandom_range(0, 7)), int'($urandom_range(0, ROWS - 1)), int'($urandom_range(0, TILE_COLS - 1)), int'($urandom_range(0, 31)), int'($urandom_range(1, MAX_K)));
    end

    // injection armed while the block is already running
    set_bypass(1'b1, 5);
    start = schedule_block(64, RANDOM, cycle + 4, 1, 5, 12);
    strobe_cycle = start + 2;
    strobe_row   = ROW_BITS'(1);
    strobe_col   = 3'd5;
    strobe_bit   = 5'd12;
    void'(schedule_block(64, RANDOM, 0, -1, 0, 0));
    drain_all();

    // reset in mid-block, then a clean block
    start = schedule_block(100, RANDOM, cycle + 4, -1, 0, 0);
    wait_until(start + 60);
    reset_request = 1'b1;
    @(posedge core_clk);
    for (int b = 0; b < block_count; b++) begin
      block_cancelled[b] = 1'b1;
    end
    expect_drain.delete();
    repeat (32) @(posedge core_clk);
    reset_request = 1'b0;
    last_output = cycle;
    wait_until(cycle + 3);
    mixed_blocks();

    $display("blocks %0d, drain slots %0d, operand lanes %0d, flips %0d of %0d", block_count, slots_checked, operands_checked, flips_seen, flips_expected);
    if (errors != 0 || flips_seen != flips_expected) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
