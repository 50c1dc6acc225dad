// Tile with one operand register and one accumulator
module mma_tile (core_clk, act_in_data, act_out_data);
  input core_clk;
  input act_in_data;
  output act_out_data;
  wire act_q;
  wire sum;
  DFFHQNx1_ASAP7_75t_L act_data_q_reg (.CLK(core_clk), .D(act_in_data), .QN(act_q));
  XOR2xp5_ASAP7_75t_L adder (.A(act_q), .B(act_out_data), .Y(sum));
  DFFHQNx1_ASAP7_75t_L acc_q_reg (.CLK(core_clk), .D(sum), .QN(act_out_data));
endmodule
