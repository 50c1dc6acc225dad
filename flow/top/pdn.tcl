# Power grid of khaki_mma, M1 to M9

source [file dirname [info script]]/setup.tcl
read_db $build_dir/2_floorplan.odb
read_constraints

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and the M5 and M6 mesh stop at the tiles, which own M1 to M6.
# M7 to M9 run over everything, and M9 is the top's supply pin layer.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2.0 - $m6_width}] -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -offset 2.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -offset [expr {$bump_pitch / 4.0 - $m9_width / 2.0}]

# The default V6 and V8 arrays break the cut spacing rules, hence the pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Tiles: their M6 straps joined from M7. The halo covers the channels, so
# the plain channels keep no M1 to M6 supply wires in the way of the hops.
define_pdn_grid -name tile -macro -cells mma_tile -voltage_domains CORE \
  -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAMs: their M4 rails joined from the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x256} \
  -voltage_domains CORE -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Flip-chip feeds: a pad-sized stretch of each M9 strap under every bump of
# its rail, written as source points for the grid analysis.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_h [expr {double([$die yMax]) / $dbu}]
set sources [open $build_dir/power_sources.csv w]
puts $sources "net,layer,x,y"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rail_offset [expr {$net_name eq "VDD" ? 0.0 : $bump_pitch / 2.0}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set y_low  [expr {double([$wire yMin]) / $dbu}]
      set y_high [expr {double([$wire yMax]) / $dbu}]
      for {set centre [expr {$bump_pitch / 4.0 + $rail_offset}]} {$centre < $die_h} \
          {set centre [expr {$centre + $bump_pitch}]} {
        for {set step -2} {$step <= 2} {incr step} {
          set y [expr {$centre + $step * $bump_size / 4.0}]
          if {$y > $y_low && $y < $y_high} {
            puts $sources [format "%s,M9,%.3f,%.3f" $net_name $x $y]
          }
        }
      }
    }
  }
}
close $sources

save_stage 2_power
