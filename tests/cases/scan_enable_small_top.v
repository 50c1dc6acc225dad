// Top with one scan flop behind scan_enable, for the scan-enable timing check
module khaki_mma (core_clk, scan_enable, scan_in, data_out);
  input core_clk;
  input scan_enable;
  input scan_in;
  output data_out;
  wire enable;
  wire scan_q;
  BUFx2_ASAP7_75t_L enable_buffer (.A(scan_enable), .Y(enable));
  SDFHx1_ASAP7_75t_L scan_reg (.CLK(core_clk), .D(scan_q), .SE(enable), .SI(scan_in), .QN(scan_q));
  mma_tile u_tile_0_0 (.core_clk(core_clk), .act_in_data(scan_q), .act_out_data(data_out));
endmodule
