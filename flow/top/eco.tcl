# ECO on the routed top: repair what the extracted wires still miss, then
# route the touched nets again
#
# The repair before routing works on global-route estimates, which left a
# few ps of hold at FF on the command inputs once the wires were extracted.
# Each corner reads the extracted wires itself, since one read served the
# first corner alone and left the fast corner's hold a few ps off.

source [file dirname [info script]]/setup.tcl
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

proc extracted_timing {name} {
  global build_dir extraction_rules corners
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
  read_constraints
}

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

proc report_eco {when} {
  foreach mode {func shift} {
    read_constraints $mode
    puts [format "eco: %s, %s mode: setup %.1f ps, hold %.1f ps" $when $mode \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
}

extracted_timing 5_3_eco.before
report_eco before

remove_fillers
set before [net_pins $block]
global_route -start_incremental
# Slew and capacitance on the extracted wires, since a long net behind a
# rebuffer came 19 ps over the clock-path slew limit at sign-off
read_constraints func
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Hold in the flow mode, which times the scan paths too, then in the
# functional mode, and setup in the functional mode, whose paths the 10 ns
# of the shift mode never bind
read_constraints flow
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options {repair_timing -hold}]
read_constraints func
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options {repair_timing -hold}]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options {repair_timing -hold}]

# Input ports
# Sign-off counts an input's minimum delay from the early arrival at the
# reference register that the port budget names, where this timer counts it
# from the late one. The command inputs then read 6 ps more hold here than at
# sign-off (+3.4 against -2.8 ps at FF), so ends behind an input get one
# buffer each until they meet a margin that covers the difference.
for {set round 0} {$round < 3} {incr round} {
  set ends {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -corner ff \
      -group_path_count 2000 -endpoint_path_count 1 -slack_max $eco_port_hold_margin] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  puts "eco: round $round, [llength $ends] ends behind inputs under $eco_port_hold_margin ps of hold"
  if {![llength $ends]} {
    break
  }
  set count 0
  foreach end [lsort -unique $ends] {
    insert_buffer -buffer_cell $eco_port_hold_buffer -load_pins [get_pins $end] \
      -buffer_name eco_port_hold_$round -net_name eco_port_hold_$round
    incr count
  }
}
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

extracted_timing 5_3_eco.after
report_eco after

save_stage 5_3_eco
