// Shift test of every scan chain of one level, on its netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int BOUND = `BOUND;
  // The pattern starts with a 1, so its first bit marks the chain's length.
  localparam logic [63:0] PATTERN = 64'hFF00_F0F0_3355_A5C3;

  logic              clock = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift clock, 100 MHz on every clock port
  always #5 clock = ~clock;

  // Resets stay inactive, as on the tester, so shifting cannot reset the design.
`ifdef TOP_LEVEL
  khaki_mma dut (
    .core_clk   (clock),
    .ring_clk   (clock),
    .core_rst_n (1'b1),
    .ring_rst_n (1'b1),
    .scan_enable(scan_enable),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  mma_tile dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .scan_enable(scan_enable),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  int          length [CHAINS];
  int          checked [CHAINS];
  int          errors = 0;
  logic [CHAINS-1:0] rest;

  initial begin
    // flush with 0s
    repeat (BOUND) @(negedge clock);
    rest = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      checked[chain] = 0;
      if ($isunknown(scan_out[chain])) begin
        $display("FAIL chain %0d: scan_out still unknown after %0d shifts of 0", chain, BOUND);
        errors++;
      end
    end

    // pattern, then 0s until it has left the longest chain
    for (int cycle = 0; cycle < BOUND + 64; cycle++) begin
      scan_in = (cycle < 64) ? {CHAINS{PATTERN[63 - cycle]}} : '0;
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && scan_out[chain] !== rest[chain]) begin
          length[chain] = cycle;
        end
        if (length[chain] >= 0 && cycle - length[chain] < 64) begin
          checked[chain]++;
          if (scan_out[chain] !== (PATTERN[63 - (cycle - length[chain])] ^ rest[chain])) begin
            $display("FAIL chain %0d: bit %0d of the pattern came out as %b", chain, cycle - length[chain], scan_out[chain]);
            errors++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0 || checked[chain] != 64) begin
        $display("FAIL chain %0d: the pattern did not come out within %0d shifts", chain, BOUND + 64);
        errors++;
      end else begin
        $display("PASS chain %0d: %0d flops, %s", chain, length[chain] + 1, rest[chain] ? "inverting" : "not inverting");
      end
    end
    if (errors) begin
      $error("SCAN FAIL: %0d errors", errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
