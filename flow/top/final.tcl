# Final database, routed netlist and parasitics of khaki_mma

source [file dirname [info script]]/setup.tcl
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_constraints func
check_spans [ord::get_db_block] $build_dir/3_6_detail_place.spans

save_stage 6_final
write_verilog $build_dir/6_final.v

extract_wires $build_dir/6_final $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

# The port budgets take the register nearest the mean arrival, so the
# constraints are read again on the extracted wires.
read_constraints func
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -setup
report_checks -path_delay min -corner ff -group_path_count 10 -format end
report_checks -path_delay max -corner ss -group_path_count 10 -format end
