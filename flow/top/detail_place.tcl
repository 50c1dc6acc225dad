# Detailed placement of khaki_mma

source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_5_repair.odb
read_constraints

# Planned crossings of the tile grid
set block [ord::get_db_block]
set spans [plan_crossings $block $crossing_driver $crossing_receiver]
set placed [place_spans $block $spans $tile_halo $crossing_pitch]

# The nets into and out of the spans, which the plan lengthened to the edges
estimate_parasitics -placement
foreach pair $placed {
  foreach inst $pair {
    $inst setDoNotTouch 1
  }
  [[net_driver_of [lindex $pair 0]] getNet] setDoNotTouch 1
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

detailed_placement
optimize_mirroring
lock_spans $block $placed $build_dir/3_6_detail_place.spans
check_placement -verbose
check_spans $block $build_dir/3_6_detail_place.spans

save_stage 3_6_detail_place
