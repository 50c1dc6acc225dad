# The tile's hand-off SDC for func at SS, written by scripts/handoff_sdc.tcl on build/tile/6_final.def, with the hold uncertainty of core_clk raised from 10 to 12 ps
# Port delays on core_clk hold the clock arrival at g_col[3].g_row[0].u_pe.drain_data_q[30]$_DFF_P_/CLK, 153.0 ps early and 184.1 ps late.
current_design mma_tile

# clocks
create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 30.0000 core_clk
set_clock_uncertainty -hold 12.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]

# case analysis
set_case_analysis 0 [get_ports {scan_enable}]

# derates
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500

# drivers and loads
set_load -pin_load 10.0000 [get_ports {act_out_data[*] act_out_first[*] act_out_last[*] act_out_res[*] act_out_valid[*] drain_out_data[*] drain_out_res[*] drain_out_valid[*] scan_out[*] wgt_out_data[*] wgt_out_res[*] wgt_out_valid[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {bypass_en core_clk core_rst_n inject_strobe scan_enable act_in_data[*] act_in_first[*] act_in_last[*] act_in_res[*] act_in_valid[*] bypass_col[*] drain_in_data[*] drain_in_res[*] drain_in_valid[*] inject_bit[*] inject_col[*] inject_row[*] scan_in[*] wgt_in_data[*] wgt_in_res[*] wgt_in_valid[*]}]

# port delays
set_input_delay -clock core_clk -min 143.0211 [get_ports {bypass_en core_rst_n inject_strobe act_in_data[*] act_in_first[*] act_in_last[*] act_in_res[*] act_in_valid[*] bypass_col[*] drain_in_data[*] drain_in_res[*] drain_in_valid[*] inject_bit[*] inject_col[*] inject_row[*] scan_in[*] wgt_in_data[*] wgt_in_res[*] wgt_in_valid[*]}]
set_input_delay -clock core_clk -max 784.1394 [get_ports {act_in_data[*] act_in_first[*] act_in_last[*] act_in_res[*] act_in_valid[*] drain_in_data[*] drain_in_res[*] drain_in_valid[*] scan_in[*] wgt_in_data[*] wgt_in_res[*] wgt_in_valid[*]}]
set_input_delay -clock core_clk -max 884.1394 [get_ports {bypass_en inject_strobe bypass_col[*] inject_bit[*] inject_col[*] inject_row[*]}]
set_input_delay -clock core_clk -max 584.1394 [get_ports {core_rst_n scan_enable}]
set_input_delay -clock core_clk -min 153.0211 [get_ports {scan_enable}]
set_output_delay -clock core_clk -min -178.0211 [get_ports {act_out_data[*] act_out_first[*] act_out_last[*] act_out_res[*] act_out_valid[*] drain_out_data[*] drain_out_res[*] drain_out_valid[*] scan_out[*] wgt_out_data[*] wgt_out_res[*] wgt_out_valid[*]}]
set_output_delay -clock core_clk -max 415.8606 [get_ports {act_out_data[*] act_out_first[*] act_out_last[*] act_out_res[*] act_out_valid[*] drain_out_data[*] drain_out_res[*] drain_out_valid[*] scan_out[*] wgt_out_data[*] wgt_out_res[*] wgt_out_valid[*]}]
