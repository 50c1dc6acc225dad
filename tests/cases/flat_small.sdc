# Clock of the small flat case, in ps
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_input_delay 100 -clock core_clk [get_ports data_in]
set_output_delay 100 -clock core_clk [get_ports data_out]
