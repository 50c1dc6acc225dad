# Clock figures of the top after the tree: insertion to every flop, skew and
# the arrival spread between adjacent tiles

source [file dirname [info script]]/setup.tcl
read_db $build_dir/[env_or CLOCK_STAGE 4_cts].odb
set ::clock_tree_built 1
read_constraints func
global_route -allow_congestion
estimate_parasitics -global_routing

# The port budgets take the register nearest the mean arrival, so the
# constraints are read again once the wires are priced.
read_constraints func
estimate_parasitics -global_routing

# top flops and SRAMs at SS
set flop_pins {}
set sram_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock core_clk] -filter "direction == input"] {
  if {![get_property $pin is_clock]} {
    continue
  }
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $ref]} {
    lappend sram_pins $pin
  } elseif {$ref ne "mma_tile"} {
    lappend flop_pins $pin
  }
}
proc spread {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}
lassign [spread $flop_pins] flop_low flop_high
lassign [spread $sram_pins] sram_low sram_high
puts [format "clock: top flops %d, arrival %.1f to %.1f ps" [llength $flop_pins] $flop_low $flop_high]
puts [format "clock: SRAMs %d, arrival %.1f to %.1f ps" [llength $sram_pins] $sram_low $sram_high]

# tiles: pin arrival, and the same plus the late tree inside the tile, the
# largest value of its view's clock tree arc at SS
set tile_tree_late 194.0
for {set r 0} {$r < $grid_rows} {incr r} {
  for {set c 0} {$c < $grid_columns} {incr c} {
    set pin [get_pins u_tile_${r}_$c/core_clk]
    set arrival($r,$c) [get_property $pin arrival_max_rise]
    puts [format "clock: u_tile_%d_%d pin %.1f ps, to its flops at most %.1f ps" $r $c \
      $arrival($r,$c) [expr {$arrival($r,$c) + $tile_tree_late}]]
  }
}
set worst_pair 0.0
for {set r 0} {$r < $grid_rows} {incr r} {
  for {set c 0} {$c < $grid_columns} {incr c} {
    foreach {dr dc} {0 1 1 0} {
      set r2 [expr {$r + $dr}]
      set c2 [expr {$c + $dc}]
      if {$r2 < $grid_rows && $c2 < $grid_columns} {
        set worst_pair [expr {max($worst_pair, abs($arrival($r,$c) - $arrival($r2,$c2)))}]
      }
    }
  }
}
puts [format "clock: largest arrival spread between adjacent tiles %.1f ps" $worst_pair]

report_clock_skew -setup
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -corner ff -group_path_count 10 -format end
report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators -format end
