# Detailed placement of khaki_mma

source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_5_repair.odb
read_constraints

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_6_detail_place
