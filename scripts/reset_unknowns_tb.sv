// Four-state check that no output is unknown once both resets have been applied
`timescale 1ns/1ps
module reset_unknowns_tb;
  import mma_pkg::*;

  logic                  core_clk = 1'b0;
  logic                  ring_clk = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  ring_rst_n = 1'b0;
  logic                  cmd_ready;
  logic                  load_ready;
  logic                  unload_valid;
  logic [BEAT-1:0]       unload_data;
  logic                  unload_last;
  logic                  irq_fault;
  logic                  ring_out_valid;
  logic [7:0]            ring_out_data;
  logic [SCAN_PORTS-1:0] scan_out;
  int                    errors = 0;

  // 1.0 GHz core clock, 200 MHz ring clock on an unrelated phase
  always #0.5 core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // Every input is idle and known. The outputs start unknown, as the flops do.
  khaki_mma dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .cmd_valid     (1'b0),
    .cmd_ready     (cmd_ready),
    .cmd_data      (64'd0),
    .load_valid    (1'b0),
    .load_ready    (load_ready),
    .load_data     ({BEAT{1'b0}}),
    .unload_valid  (unload_valid),
    .unload_ready  (1'b1),
    .unload_data   (unload_data),
    .unload_last   (unload_last),
    .irq_fault     (irq_fault),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .ring_node_id  (3'd0),
    .scan_enable   (1'b0),
    .scan_in       ({SCAN_PORTS{1'b0}}),
    .scan_out      (scan_out)
  );

  task automatic check(string when);
    if ($isunknown({cmd_ready, load_ready, unload_valid, unload_last, irq_fault, ring_out_valid, ring_out_data, scan_out})) begin
      $display("FAIL %s: cmd_ready %b load_ready %b unload_valid %b unload_last %b irq_fault %b ring_out_valid %b ring_out_data %h scan_out %h",
               when, cmd_ready, load_ready, unload_valid, unload_last, irq_fault, ring_out_valid, ring_out_data, scan_out);
      errors++;
    end
    if (unload_valid === 1'b1 && $isunknown(unload_data)) begin
      $display("FAIL %s: unload_data unknown while unload_valid is high", when);
      errors++;
    end
  endtask

  initial begin
    // both resets at their minimum length: 32 core cycles (over 4 ring cycles) and 4 ring cycles
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (32) @(posedge core_clk);
    @(negedge core_clk);
    if ({cmd_ready, load_ready, unload_valid, irq_fault} !== 4'b0000) begin
      $display("FAIL in core reset: cmd_ready %b load_ready %b unload_valid %b irq_fault %b", cmd_ready, load_ready, unload_valid, irq_fault);
      errors++;
    end
    core_rst_n = 1'b1;

    // every core cycle of the next 200, and so 40 ring cycles
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge core_clk);
      check($sformatf("core cycle %0d after reset", cycle));
    end
    if (errors) begin
      $error("XCHECK FAIL: %0d cycles with unknown outputs", errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
