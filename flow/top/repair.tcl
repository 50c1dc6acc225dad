# Electrical repair of khaki_mma after placement

source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_4_scan_stitch.odb
read_constraints

estimate_parasitics -placement
report_worst_slack -max -digits 1

# Tie cells are copied per load, so no constant net crosses the die.
repair_tie_fanout -separation $tie_separation TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation $tie_separation TIEHIx1_ASAP7_75t_L/H

# Every switching port gets a buffer of its own, so that the outside sees
# one known load and the port's wire does not run into the logic.
buffer_ports -inputs -outputs

repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Buffers on nets that cross the tile grid land inside it, where no row is.
# An incremental placement moves them out along their nets, which a plain
# legalization would not.
global_placement -incremental -density $place_density -overflow $place_overflow -random_seed $place_seed
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# The scan enable tree is built afresh from the port. The placement before
# had strung up to 68 buffers in a row on some of its branches.
proc repeaters_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[repeaters_behind [$output getNet]]
        }
      }
    }
  }
  return $found
}
set scan_enable_net [[[ord::get_db_block] findBTerm scan_enable] getNet]
set scan_enable_repeaters [repeaters_behind $scan_enable_net]
if {[llength $scan_enable_repeaters]} {
  remove_buffers {*}$scan_enable_repeaters
}

# Repair on global routes, whose layers price the long wires over the tile
# grid at M7 rather than at the placement estimate's average layer. Repair
# puts some buffers inside the grid, and the legalizer moves them to the
# nearest row at its edge, so each further round repairs what that move cost.
# An incremental placement here undid most of the repair, and an electrical
# repair after the last timing round lost 300 ps, so each round does both.
for {set round 0} {$round < $repair_rounds} {incr round} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
}

global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_5_repair
