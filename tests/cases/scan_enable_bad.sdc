# Shift mode that holds scan_enable constant, so that no path starts there
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports scan_enable]
set_input_delay 2000 -clock core_clk [get_ports {scan_enable scan_in}]
set_output_delay 2000 -clock core_clk [get_ports data_out]
