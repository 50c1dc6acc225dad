# Tile clock tree, then setup and hold repair on the propagated clock

set stage_input 4_place
source flow/tile/setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock gates sized by load
# The RTL instantiates the smallest gate everywhere. Behind a gate of 34 flops
# its slow edge put them 30 to 40 ps after their neighbours on other gates,
# which the tree did not balance out, and the short paths between them then
# needed hold buffers.
set gate_sizes {12 ICGx2_ASAP7_75t_L 24 ICGx3_ASAP7_75t_L 1000 ICGx4_ASAP7_75t_L}
set sized 0
foreach inst [$block getInsts] {
    if {![string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
        continue
    }
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    foreach {most master} $gate_sizes {
        if {$loads <= $most} {
            break
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr sized
}
puts "clock gates: $sized sized by load"
detailed_placement

# Tree
# Clock wires are priced on M5, where the trunks run, rather than at the
# platform's average, which overstates them more than twice.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    {*}[tool_options clock_tree_synthesis]
detailed_placement

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Repair
# The hop inputs carry their own hold delay, set by the minimum input delays
# of the SDC.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options {repair_timing -hold}]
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
