# Top settings with wide channels and no SRAM keep-out
set target_utilization 53.0
set signal_layers M2-M7
set grid_rows 4
set grid_columns 4
set channel 12.0
set top_chains {8 9 10 11}
set ring_chain 12
