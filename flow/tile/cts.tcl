# Tile clock tree, then setup and hold repair on the propagated clock

set stage_input 4_place
source flow/tile/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tree
# The trunks are priced on M5 and the skew is bounded, so the tree does not
# trade it for data slack: the hops to the next tile rely on the edge registers
# arriving with the rest.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 50
detailed_placement

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Repair
# Hold gets 5 ps more than sign-off asks, which flat timing of the top takes.
repair_timing -hold -hold_margin 5
repair_timing -setup
detailed_placement
check_placement

# Results
write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
estimate_parasitics -placement
report_clock_skew -setup > $build_dir/5_cts.skew.rpt
report_clock_skew -hold >> $build_dir/5_cts.skew.rpt
report_clock_latency > $build_dir/5_cts.latency.rpt
set report_prefix $build_dir/5_cts
source flow/tile/report_timing.tcl
