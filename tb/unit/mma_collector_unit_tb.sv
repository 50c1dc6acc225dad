// Unit bench for the drain collector
module mma_collector_unit_tb
  import mma_pkg::*;
;

  localparam int BLOCKS  = 48;
  localparam int CYCLES  = 4000;
  localparam int LATENCY = ROWS;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic [ARRAY_ROWS*32-1:0]      drain_data = '0;
  logic [ARRAY_ROWS*2-1:0]       drain_res = '0;
  logic [ARRAY_ROWS-1:0]         drain_valid = '0;
  logic                          blk_start = 1'b0;
  logic [2:0]                    blk_slot = '0;
  logic                          blk_done;
  logic [GRID_ROWS-1:0]          wr_en;
  logic [GRID_ROWS*8-1:0]        wr_addr;
  logic [GRID_ROWS*RES_WORD-1:0] wr_data;
  logic                          err_valid;
  logic [3:0]                    err_row;
  logic [4:0]                    err_col;
  logic [7:0]                    err_count;
  logic                          err_clear = 1'b0;

  mma_collector dut (
    .core_clk   (clk),
    .rst_n      (rst_n),
    .drain_data (drain_data),
    .drain_res  (drain_res),
    .drain_valid(drain_valid),
    .blk_start  (blk_start),
    .blk_slot   (blk_slot),
    .blk_done   (blk_done),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .err_valid  (err_valid),
    .err_row    (err_row),
    .err_col    (err_col),
    .err_count  (err_count),
    .err_clear  (err_clear)
  );

  always #5 clk = ~clk;

  // block plan
  int          finish [BLOCKS];
  int          start  [BLOCKS];
  logic [2:0]  slot   [BLOCKS];
  logic [31:0] value  [BLOCKS][ARRAY_ROWS][ARRAY_COLS];
  logic [1:0]  res    [BLOCKS][ARRAY_ROWS][ARRAY_COLS];
  bit          clear_at [CYCLES];

  int errors;
  int writes;
  int dones;
  int injected;
  int cycle;

  // error log model
  bit         log_valid;
  logic [3:0] log_row;
  logic [4:0] log_col;
  int         log_count;

  function automatic logic [1:0] model_residue(input logic [31:0] word);
    longint v;
    v = longint'($signed(word));
    return 2'(((v % 3) + 3) % 3);
  endfunction

  function automatic logic [31:0] pick_value();
    case ($urandom_range(0, 9))
      0: return 32'h8000_0000;
      1: return 32'h7fff_ffff;
      2: return 32'hffff_ffff;
      3: return 32'h0;
      4: return 32'($urandom_range(0, 1000)) - 32'd500;
      default: return $urandom;
    endcase
  endfunction

  task automatic corrupt(input int n, input int row, input int col);
    res[n][row][col] = (res[n][row][col] == 2'd2) ? (($urandom_range(0, 1) == 0) ? 2'd0 : 2'd3) : res[n][row][col] + 2'd1;
    injected++;
  endtask

  task automatic plan();
    for (int n = 0; n < BLOCKS; n++) begin
      int gap;
      gap = ($urandom_range(0, 2) == 0) ? $urandom_range(33, 90) : 32;
      finish[n] = (n == 0) ? 120 : finish[n-1] + gap;
      start[n]  = finish[n] - $urandom_range(4, 110);
      if (n > 0 && start[n] <= start[n-1]) begin
        start[n] = start[n-1] + 1;
      end
      slot[n] = 3'($urandom_range(0, 7));
      for (int i = 0; i < ARRAY_ROWS; i++) begin
        for (int j = 0; j < ARRAY_COLS; j++) begin
          value[n][i][j] = pick_value();
          res[n][i][j]   = model_residue(value[n][i][j]);
        end
      end
    end
    // single faults
    for (int n = 1; n < BLOCKS; n += 3) begin
      corrupt(n, $urandom_range(0, ARRAY_ROWS - 1), $urandom_range(0, ARRAY_COLS - 1));
    end
    // two rows of one tile row in the same column
    corrupt(4, 6, 10);
    corrupt(4, 5, 10);
    // tile rows 0 and 1 checked in the same cycle, columns j and j + ROWS
    corrupt(9, 3, 7);
    corrupt(9, 4, 7 + ROWS);
    corrupt(9, 9, 7 + 2 * ROWS);
    // every value of one block, to saturate the count
    for (int i = 0; i < ARRAY_ROWS; i++) begin
      for (int j = 0; j < ARRAY_COLS; j++) begin
        corrupt(20, i, j);
      end
    end
    // clears, some of them in the cycle of a mismatch
    for (int t = 0; t < CYCLES; t++) begin
      clear_at[t] = ($urandom_range(0, 399) == 0);
    end
    clear_at[finish[4] + ROWS + (31 - 10) + LATENCY + 1] = 1'b1;
    clear_at[finish[20] + 40] = 1'b1;
    clear_at[finish[21]] = 1'b1;
  endtask

  // drive the drain inputs of cycle t
  task automatic drive(input int t);
    for (int i = 0; i < ARRAY_ROWS; i++) begin
      drain_valid[i]        = 1'b0;
      drain_data[32*i+:32]  = $urandom;
      drain_res[2*i+:2]     = 2'($urandom);
      for (int n = 0; n < BLOCKS; n++) begin
        int offset;
        offset = t - finish[n] - i;
        if (offset >= 0 && offset < ARRAY_COLS) begin
          drain_valid[i]       = 1'b1;
          drain_data[32*i+:32] = value[n][i][31-offset];
          drain_res[2*i+:2]    = res[n][i][31-offset];
        end
      end
    end
    blk_start = 1'b0;
    for (int n = 0; n < BLOCKS; n++) begin
      if (start[n] == t) begin
        blk_start = 1'b1;
        blk_slot  = slot[n];
      end
    end
    err_clear = clear_at[t];
  endtask

  // write and done checks for cycle t
  task automatic check_writes(input int t);
    bit done_expected;
    done_expected = 1'b0;
    for (int tr = 0; tr < GRID_ROWS; tr++) begin
      bit expected;
      int block;
      int col;
      expected = 1'b0;
      block    = 0;
      col      = 0;
      for (int n = 0; n < BLOCKS; n++) begin
        int offset;
        offset = t - finish[n] - ROWS * tr - LATENCY;
        if (offset >= 0 && offset < ARRAY_COLS) begin
          expected = 1'b1;
          block    = n;
          col      = 31 - offset;
          if (tr == GRID_ROWS - 1 && col == 0) begin
            done_expected = 1'b1;
          end
        end
      end
      if (wr_en[tr] !== expected) begin
        $error("cycle %0d tile row %0d wr_en %b, expected %b", t, tr, wr_en[tr], expected);
        errors++;
      end else if (expected) begin
        logic [RES_WORD-1:0] word;
        for (int r = 0; r < ROWS; r++) begin
          word[32*r+:32] = value[block][ROWS*tr+r][col];
        end
        writes++;
        if (wr_addr[8*tr+:8] !== {slot[block], 5'(col)} || wr_data[RES_WORD*tr+:RES_WORD] !== word) begin
          $error("cycle %0d tile row %0d wrote %h at %0d, expected %h at %0d", t, tr, wr_data[RES_WORD*tr+:RES_WORD], wr_addr[8*tr+:8], word, {slot[block], 5'(col)});
          errors++;
        end
      end
    end
    if (blk_done !== done_expected) begin
      $error("cycle %0d blk_done %b, expected %b", t, blk_done, done_expected);
      errors++;
    end
    dones += int'(blk_done);
  endtask

  // Mismatches whose write was in cycle t - 1 reach the log at the end of
  // cycle t, after a clear in that cycle.
  task automatic update_log(input int t);
    if (clear_at[t]) begin
      log_valid = 1'b0;
      log_count = 0;
    end
    for (int i = 0; i < ARRAY_ROWS; i++) begin
      for (int n = 0; n < BLOCKS; n++) begin
        int offset;
        offset = t - 1 - finish[n] - ROWS * (i / ROWS) - LATENCY;
        if (offset >= 0 && offset < ARRAY_COLS) begin
          if (res[n][i][31-offset] != model_residue(value[n][i][31-offset])) begin
            if (!log_valid) begin
              log_valid = 1'b1;
              log_row   = 4'(i);
              log_col   = 5'(31 - offset);
              log_count = 0;
            end else if (log_count < 255) begin
              log_count++;
            end
          end
        end
      end
    end
  endtask

  task automatic check_log(input int t);
    if (err_valid !== log_valid || (log_valid && (err_row !== log_row || err_col !== log_col || err_count !== 8'(log_count)))) begin
      $error("cycle %0d log %b row %0d col %0d count %0d, expected %b row %0d col %0d count %0d", t, err_valid, err_row, err_col, err_count, log_valid, log_row, log_col, log_count);
      errors++;
    end
  endtask

  int saturated;

  initial begin
    errors    = 0;
    writes    = 0;
    dones     = 0;
    injected  = 0;
    saturated = 0;
    log_valid = 1'b0;
    log_count = 0;
    plan();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      check_writes(cycle);
      check_log(cycle);
      saturated += int'(err_count == 8'hff);
      drive(cycle);
      update_log(cycle);
      @(negedge clk);
    end
    if (writes != BLOCKS * ARRAY_COLS * GRID_ROWS || dones != BLOCKS || saturated == 0) begin
      $error("%0d writes, %0d blocks done, saturation seen %0d", writes, dones, saturated);
      errors++;
    end
    $display("collector: %0d blocks, %0d words written, %0d residue faults injected, %0d errors", dones, writes, injected, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "collector bench failed");
    end
    $finish;
  end

endmodule
