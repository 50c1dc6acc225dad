// Unit bench for the row feeder
module mma_row_feeder_unit_tb
  import mma_pkg::*;
;

  localparam int FEED_LAT = 2;
  localparam int DEPTH    = 64;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    scan_enable = 1'b0;
  logic                    in_valid = 1'b0;
  logic                    in_first = 1'b0;
  logic                    in_last = 1'b0;
  logic [ACT_WORD-1:0]     in_data = '0;
  logic [ARRAY_ROWS*8-1:0] act_data;
  logic [ARRAY_ROWS*2-1:0] act_res;
  logic [ARRAY_ROWS-1:0]   act_valid;
  logic [ARRAY_ROWS-1:0]   act_first;
  logic [ARRAY_ROWS-1:0]   act_last;

  mma_row_feeder dut (
    .core_clk   (clk),
    .rst_n      (rst_n),
    .scan_enable(scan_enable),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_data    (in_data),
    .act_data   (act_data),
    .act_res    (act_res),
    .act_valid  (act_valid),
    .act_first  (act_first),
    .act_last   (act_last)
  );

  always #5 clk = ~clk;

  // input history by cycle
  logic [ACT_WORD-1:0] hist_data  [DEPTH];
  logic                hist_valid [DEPTH];
  logic                hist_first [DEPTH];
  logic                hist_last  [DEPTH];
  int                  cycle;
  int                  errors;
  int                  checked;
  int                  held;
  int                  moved;
  logic [7:0]          last_word [ARRAY_ROWS];
  bit                  seen [ARRAY_ROWS];

  // gated clock edges against the cycles each stage gate was enabled, from
  // the end of reset on, since an enable is unknown before the first edge
  int gate_edges   [ARRAY_ROWS];
  int gate_enabled [ARRAY_ROWS];

  for (genvar stage = 0; stage < ARRAY_ROWS; stage++) begin : g_gate_count
    always @(posedge dut.g_stage[stage].stage_clk) begin
      if (rst_n && !scan_enable) begin
        gate_edges[stage]++;
      end
    end
    always @(posedge clk) begin
      if (rst_n && !scan_enable && ((stage == 0) ? dut.entry_valid : act_valid[stage-1])) begin
        gate_enabled[stage]++;
      end
    end
  end

  function automatic logic [1:0] model_residue(input logic [7:0] value);
    int v;
    v = int'($signed(value));
    return 2'(((v % 3) + 3) % 3);
  endfunction

  task automatic check_outputs();
    for (int lane = 0; lane < ARRAY_ROWS; lane++) begin
      int past;
      past = cycle - FEED_LAT - lane;
      if (past < 0) begin
        if (rst_n && act_valid[lane]) begin
          $error("lane %0d valid before any input", lane);
          errors++;
        end
        continue;
      end
      if (act_valid[lane] !== hist_valid[past % DEPTH]) begin
        $error("cycle %0d lane %0d valid %b, expected %b", cycle, lane, act_valid[lane], hist_valid[past % DEPTH]);
        errors++;
      end else if (act_valid[lane]) begin
        logic [7:0] value;
        value = hist_data[past % DEPTH][8*lane+:8];
        checked++;
        if (act_data[8*lane+:8] !== value || act_res[2*lane+:2] !== model_residue(value)) begin
          $error("cycle %0d lane %0d data %h res %0d, expected %h res %0d", cycle, lane, act_data[8*lane+:8], act_res[2*lane+:2], value, model_residue(value));
          errors++;
        end
        if (act_first[lane] !== hist_first[past % DEPTH] || act_last[lane] !== hist_last[past % DEPTH]) begin
          $error("cycle %0d lane %0d flags wrong", cycle, lane);
          errors++;
        end
      end else if (act_first[lane] || act_last[lane]) begin
        $error("cycle %0d lane %0d flags on an idle lane", cycle, lane);
        errors++;
      end
    end
    // A closed gate holds an idle lane, an open one lets it follow the idle inputs.
    for (int lane = 0; lane < ARRAY_ROWS; lane++) begin
      if (act_valid[lane]) begin
        last_word[lane] = act_data[8*lane+:8];
        seen[lane]      = 1'b1;
      end else if (seen[lane] && !scan_enable) begin
        held++;
        if (act_data[8*lane+:8] !== last_word[lane]) begin
          $error("cycle %0d idle lane %0d changed while gated", cycle, lane);
          errors++;
        end
      end else if (seen[lane] && act_data[8*lane+:8] !== last_word[lane]) begin
        moved++;
        last_word[lane] = act_data[8*lane+:8];
      end
    end
  endtask

  // Phase 0 walks every byte value through every lane, phase 1 sends random
  // blocks with gaps, phase 2 repeats that with the gates forced open.
  task automatic drive(input int phase);
    logic valid;
    valid = (phase == 0) ? 1'b1 : ($urandom_range(0, 3) != 0);
    in_valid = valid;
    in_first = valid && ($urandom_range(0, 7) == 0);
    in_last  = valid && ($urandom_range(0, 7) == 0);
    for (int lane = 0; lane < ARRAY_ROWS; lane++) begin
      in_data[8*lane+:8] = (phase == 0) ? 8'(cycle + lane) : 8'($urandom);
    end
    if (!valid) begin
      in_data = {4{$urandom}};
    end
    hist_data[cycle % DEPTH]  = in_data;
    hist_valid[cycle % DEPTH] = in_valid;
    hist_first[cycle % DEPTH] = in_first;
    hist_last[cycle % DEPTH]  = in_last;
  endtask

  initial begin
    errors  = 0;
    checked = 0;
    held    = 0;
    moved   = 0;
    for (int lane = 0; lane < ARRAY_ROWS; lane++) begin
      seen[lane] = 1'b0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (act_valid !== '0 || act_first !== '0 || act_last !== '0) begin
      $error("flags not cleared by reset");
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
    // mid-stream reset clears every flag
    rst_n = 1'b0;
    @(negedge clk);
    if (act_valid !== '0 || act_first !== '0 || act_last !== '0) begin
      $error("flags not cleared by a reset in mid-stream");
      errors++;
    end
    for (int stage = 0; stage < ARRAY_ROWS; stage++) begin
      if (gate_edges[stage] != gate_enabled[stage]) begin
        $error("stage %0d clock had %0d edges for %0d enabled cycles", stage, gate_edges[stage], gate_enabled[stage]);
        errors++;
      end
    end
    if (held == 0 || moved == 0) begin
      $error("gating not exercised");
      errors++;
    end
    $display("row feeder: %0d lane words checked, %0d idle lane cycles held, %0d moved with the gates open, %0d errors", checked, held, moved, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "row feeder bench failed");
    end
    $finish;
  end

endmodule
