# Tile power grid: M1 and M2 rails, M5 and M6 straps, M6 pins for the top

set stage_input 2_floorplan
source flow/tile/setup.tcl

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# The M6 straps run the full width and are the block's supply pins, so the top
# can drop onto them from its M7 straps anywhere over the tile.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# Results
write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def

# The abstract blocks M1 to M6 over the whole tile, so the top routes over it
# on M7 alone and reaches the supplies on the M6 pins.
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
