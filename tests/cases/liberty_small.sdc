# Clock, port delays and load of the small flat case for the Liberty check, in ps and fF
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay 100 -clock core_clk [get_ports data_in]
set_output_delay 100 -clock core_clk [get_ports data_out]
set_load 10 [get_ports data_out]
