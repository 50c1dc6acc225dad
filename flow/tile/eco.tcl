# ECO on the routed tile: repair what the extracted wires still miss, then
# route the touched nets again
#
# The stage passes the routed database on unchanged when setup, hold and the
# slew and capacitance limits are met on extracted wires.

set stage_input 5_2_route
source flow/tile/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]

# Timing on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/5_3_eco.before.spef
read_spef $build_dir/5_3_eco.before.spef
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and capacitance faults" \
    $setup_wns $hold_wns $limit_faults]

# Each net's pins, with their cells and places, to find the nets that an edit touched
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

if {$setup_wns >= 0 && $hold_wns >= $eco_hold_margin && $limit_faults == 0} {
    puts "eco: nothing to mend"
} else {
    remove_fillers
    set before [net_pins $block]

    # Repair
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options {repair_timing -hold}]
    detailed_placement
    check_placement

    # Wires of the touched nets are taken up and routed again.
    set after [net_pins $block]
    set touched 0
    dict for {name members} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $members} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    puts "eco: $touched nets touched"
    global_route -end_incremental

    set bottom_layer [lindex [split $signal_layers -] 0]
    set top_layer [lindex [split $signal_layers -] 1]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build_dir/5_3_eco.drc.rpt -verbose 1
    set markers 0
    if {[file exists $build_dir/5_3_eco.drc.rpt]} {
        set report [open $build_dir/5_3_eco.drc.rpt]
        set markers [regexp -all -line {^violation type} [read $report]]
        close $report
    }
    puts "eco: $markers markers left"
    if {$markers > 0} {
        error "the ECO route left $markers markers"
    }

    filler_placement $filler_cells
    global_connect
    check_placement
}

# Results
write_db $build_dir/5_3_eco.odb
write_def $build_dir/5_3_eco.def
