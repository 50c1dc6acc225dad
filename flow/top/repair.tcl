# Electrical repair of khaki_mma after placement

source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_4_scan_stitch.odb
read_constraints

estimate_parasitics -placement
report_worst_slack -max -digits 1

# Tie cells are copied per load, so no constant net crosses the die.
repair_tie_fanout -separation $tie_separation TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation $tie_separation TIEHIx1_ASAP7_75t_L/H

repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Buffers on nets that cross the tile grid land inside it, where no row is.
# An incremental placement moves them out along their nets, which a plain
# legalization would not.
global_placement -incremental -density $place_density -overflow $place_overflow -random_seed $place_seed
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_5_repair
