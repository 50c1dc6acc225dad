// Unit bench for the column feeder
module mma_col_feeder_unit_tb
  import mma_pkg::*;
;

  localparam int FEED_LAT = 2;
  localparam int DEPTH    = 64;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    scan_enable = 1'b0;
  logic                    in_valid = 1'b0;
  logic [WGT_WORD-1:0]     in_data = '0;
  logic [ARRAY_COLS*8-1:0] wgt_data;
  logic [ARRAY_COLS*2-1:0] wgt_res;
  logic [ARRAY_COLS-1:0]   wgt_valid;

  mma_col_feeder dut (
    .core_clk   (clk),
    .rst_n      (rst_n),
    .scan_enable(scan_enable),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .wgt_data   (wgt_data),
    .wgt_res    (wgt_res),
    .wgt_valid  (wgt_valid)
  );

  always #5 clk = ~clk;

  // input history by cycle
  logic [WGT_WORD-1:0] hist_data  [DEPTH];
  logic                hist_valid [DEPTH];
  int                  cycle;
  int                  errors;
  int                  checked;
  int                  held;
  int                  moved;
  logic [7:0]          last_word [ARRAY_COLS];
  bit                  seen [ARRAY_COLS];

  function automatic logic [1:0] model_residue(input logic [7:0] value);
    int v;
    v = int'($signed(value));
    return 2'(((v % 3) + 3) % 3);
  endfunction

  task automatic check_outputs();
    for (int lane = 0; lane < ARRAY_COLS; lane++) begin
      int past;
      past = cycle - FEED_LAT - lane;
      if (past < 0) begin
        if (wgt_valid[lane]) begin
          $error("lane %0d valid before any input", lane);
          errors++;
        end
        continue;
      end
      if (wgt_valid[lane] !== hist_valid[past % DEPTH]) begin
        $error("cycle %0d lane %0d valid %b, expected %b", cycle, lane, wgt_valid[lane], hist_valid[past % DEPTH]);
        errors++;
      end else if (wgt_valid[lane]) begin
        logic [7:0] value;
        value = hist_data[past % DEPTH][8*lane+:8];
        checked++;
        if (wgt_data[8*lane+:8] !== value || wgt_res[2*lane+:2] !== model_residue(value)) begin
          $error("cycle %0d lane %0d data %h res %0d, expected %h res %0d", cycle, lane, wgt_data[8*lane+:8], wgt_res[2*lane+:2], value, model_residue(value));
          errors++;
        end
      end
    end
    // A closed gate holds an idle lane, an open one lets it follow the idle inputs.
    for (int lane = 0; lane < ARRAY_COLS; lane++) begin
      if (wgt_valid[lane]) begin
        last_word[lane] = wgt_data[8*lane+:8];
        seen[lane]      = 1'b1;
      end else if (seen[lane] && !scan_enable) begin
        held++;
        if (wgt_data[8*lane+:8] !== last_word[lane]) begin
          $error("cycle %0d idle lane %0d changed while gated", cycle, lane);
          errors++;
        end
      end else if (seen[lane] && wgt_data[8*lane+:8] !== last_word[lane]) begin
        moved++;
        last_word[lane] = wgt_data[8*lane+:8];
      end
    end
  endtask

  // Phase 0 walks every byte value through every lane, phase 1 sends random
  // words with gaps, phase 2 repeats that with the gates forced open.
  task automatic drive(input int phase);
    logic valid;
    valid = (phase == 0) ? 1'b1 : ($urandom_range(0, 3) != 0);
    in_valid = valid;
    for (int lane = 0; lane < ARRAY_COLS; lane++) begin
      in_data[8*lane+:8] = (phase == 0) ? 8'(cycle + 7 * lane) : 8'($urandom);
    end
    hist_data[cycle % DEPTH]  = in_data;
    hist_valid[cycle % DEPTH] = in_valid;
  endtask

  initial begin
    errors  = 0;
    checked = 0;
    held    = 0;
    moved   = 0;
    for (int lane = 0; lane < ARRAY_COLS; lane++) begin
      seen[lane] = 1'b0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (wgt_valid !== '0) begin
      $error("valids not cleared by reset");
      errors++;
    end
    rst_n = 1'b1;
    cycle = 0;
    for (int n = 0; n < 3000; n++) begin
      check_outputs();
      if (n == 2000) begin
        scan_enable = 1'b1;
      end
      drive((n < 300) ? 0 : ((n < 2000) ? 1 : 2));
      @(negedge clk);
      cycle++;
    end
    rst_n = 1'b0;
    @(negedge clk);
    if (wgt_valid !== '0) begin
      $error("valids not cleared by a reset in mid-stream");
      errors++;
    end
    if (held == 0 || moved == 0) begin
      $error("gating not exercised");
      errors++;
    end
    $display("column feeder: %0d lane words checked, %0d idle lane cycles held, %0d moved with the gates open, %0d errors", checked, held, moved, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "column feeder bench failed");
    end
    $finish;
  end

endmodule
