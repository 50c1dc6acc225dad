# Tile placement: regions, global placement, scan chains, repair, legal rows

set stage_input 3_pdn
source flow/tile/setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Regions
source flow/tile/regions.tcl

# Global placement
global_placement -timing_driven -density 0.7

# Scan chains
source flow/tile/scan_stitch.tcl

# Port buffers
# Every switching port meets one buffer first, so that the top drives a known
# load and the tile's outputs leave through a known driver.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# The scan outputs leave from the south edge into a channel where the top can
# place no buffer, so their wire runs over the next tile row to a strip (82 um
# at the top's centre). Behind a BUFx2 that wire came 4 ps over the slew limit
# at SS, so their port buffers are stronger, and kept so, since the repairs
# below had sized one down to a delay cell.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        $inst swapMaster [[ord::get_db] findMaster $scan_out_buffer]
        $inst setDoNotTouch 1
      }
    }
  }
}

# Repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Results
write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
estimate_parasitics -placement
set report_prefix $build_dir/4_place
source flow/tile/report_timing.tcl

# The stage fails on any gap in the constraints, such as an unclocked register
# or an unconstrained endpoint.
with_output_to_variable findings {check_setup -verbose}
if {[string trim $findings] ne ""} {
    puts $findings
    error "the constraints leave paths untimed"
}
