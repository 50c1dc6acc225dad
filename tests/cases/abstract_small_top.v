// Hand-written: a few khaki_mma ports, for the abstract check's bad-input case
module khaki_mma (cmd_ready,
    cmd_valid,
    core_clk,
    ring_in_valid,
    scan_in,
    scan_out);
 output cmd_ready;
 input cmd_valid;
 input core_clk;
 input ring_in_valid;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire cmd_ready_q;
endmodule
