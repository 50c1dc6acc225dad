# Tile detailed routing and fillers

set stage_input 5_1_grt
source flow/tile/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# Routing
# The stage fails on any marker that the router leaves.
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/5_2_route.drc.rpt -verbose 1
set markers 0
if {[file exists $build_dir/5_2_route.drc.rpt]} {
    set report [open $build_dir/5_2_route.drc.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "route: $markers markers left"
if {$markers > 0} {
    error "detailed routing left $markers markers"
}

# Fillers
# Filler cells alone, without decaps, whose M1 could break spacing to the
# routed wires. Each threshold has its own, since the implants differ.
filler_placement $filler_cells
global_connect
check_placement

# Results
write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def
