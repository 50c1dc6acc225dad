# Tile global routing, repair on its wires and the antenna check

set stage_input 5_cts
source flow/tile/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Routing
# The stage fails on overflow, since global_route stops with an error then.
global_route -congestion_iterations 100 -congestion_report_file $build_dir/5_1_grt.congestion.rpt -verbose

# Repair on the routed wires, as in the clock tree stage
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [expr {$setup_margin / 2}]
repair_timing -hold -hold_margin $hold_margin {*}[tool_options {repair_timing -hold}]
detailed_placement
check_placement
global_route -end_incremental

# Antennas
check_antennas -report_file $build_dir/5_1_grt.antenna.rpt

# Results
write_db $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def
estimate_parasitics -global_routing
set report_prefix $build_dir/5_1_grt
source flow/tile/report_timing.tcl
