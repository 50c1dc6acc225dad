// Tile whose second chain is cut after its first flop
module mma_tile (core_clk, core_rst_n, scan_enable, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input scan_enable;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [1:0] link0;
  wire link1;
  SDFHx1_ASAP7_75t_L chain0_reg0 (.CLK(core_clk), .D(core_rst_n), .SE(scan_enable), .SI(scan_in[0]), .QN(link0[0]));
  SDFHx1_ASAP7_75t_L chain0_reg1 (.CLK(core_clk), .D(core_rst_n), .SE(scan_enable), .SI(link0[0]), .QN(link0[1]));
  SDFHx1_ASAP7_75t_L chain0_reg2 (.CLK(core_clk), .D(core_rst_n), .SE(scan_enable), .SI(link0[1]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L chain1_reg0 (.CLK(core_clk), .D(core_rst_n), .SE(scan_enable), .SI(scan_in[1]), .QN(link1));
  TIELOx1_ASAP7_75t_L tie (.L(cut));
  SDFHx1_ASAP7_75t_L chain1_reg1 (.CLK(core_clk), .D(core_rst_n), .SE(scan_enable), .SI(cut), .QN(scan_out[1]));
endmodule
