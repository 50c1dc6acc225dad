# Global placement of khaki_mma's own cells around the fixed macros

source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_1_scan_swap.odb
read_constraints

global_placement -timing_driven -density $place_density -overflow $place_overflow -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 3_3_place_gp
