# Final tile database, routed netlist, parasitics and the last timing report

set stage_input 5_3_eco
source flow/tile/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# Database, layout and netlist
# They are written ahead of the extraction, which drops the router's patches
# from the database.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Antennas
set antenna_faults [check_antennas -report_file $build_dir/6_final.antenna.rpt]
puts "antennas: $antenna_faults nets over the rules"

# Parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

# Timing on the extracted wires
report_clock_skew -setup > $build_dir/6_final.skew.rpt
report_clock_skew -hold >> $build_dir/6_final.skew.rpt
set report_prefix $build_dir/6_final
source flow/tile/report_timing.tcl
