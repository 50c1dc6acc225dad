# Figures of the placed khaki_mma: timing, utilization, channels, congestion

source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_6_detail_place.odb
read_constraints func
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# timing in the functional mode: setup at SS and hold at FF, with the SDC's derates
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_checks -path_delay max -corner ss -digits 1
report_checks -path_delay min -corner ff -digits 1

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "report: %d cells, %.0f um2 of cells, %.0f um2 of macros, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# channels between neighbouring tiles
set widths {}
foreach inst [$block getInsts] {
  if {![regexp {^u_tile_([0-9])_([0-9])$} [$inst getName] -> r c]} {
    continue
  }
  set box($r,$c) [$inst getBBox]
}
foreach key [array names box] {
  lassign [split $key ,] r c
  set east "$r,[expr {$c + 1}]"
  set south "[expr {$r + 1}],$c"
  if {[info exists box($east)]} {
    lappend widths [expr {double([$box($east) xMin] - [$box($key) xMax]) / $dbu}]
  }
  if {[info exists box($south)]} {
    lappend widths [expr {double([$box($key) yMin] - [$box($south) yMax]) / $dbu}]
  }
}
puts [format "report: %d channels, %.3f to %.3f um wide" [llength $widths] \
  [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]]

# congestion, from a global route that is not kept
global_route -allow_congestion -verbose

# Timing again on the global routes, whose layers price the long wires over
# the tile grid at M7 rather than at the placement estimate's average layer.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_checks -path_delay max -corner ss -digits 1 -fields {fanout cap slew}
