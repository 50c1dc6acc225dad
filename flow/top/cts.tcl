# Clock trees of khaki_mma, then setup and hold repair on the propagated clocks

source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_6_detail_place.odb
read_constraints
set block [ord::get_db_block]

# Tree
# Clock wires are priced on M5, where the trunks run, rather than at the
# platform's average, which overstates them more than twice. The tiles' pins
# are sinks with their own insertion from their timing views, so the tree
# balances the flops inside the tiles against the top's own.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tool_options clock_tree_synthesis]
detailed_placement

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

# Repair on global routes, as after placement
global_route -allow_congestion
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options {repair_timing -hold}]
detailed_placement
check_placement

save_stage 4_cts
