# Parasitics of a routed top with OpenROAD's extractor, for the ECO's timing
#
# Runs in OpenROAD alone, on a DEF that the ECO writes, since the two
# databases cannot be read across. EXTRACT_DEF names the layout and
# EXTRACT_SPEF the output.

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set def_file  $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $tile_lef]] {
  read_lef $lef
}
read_def $def_file

# The commands below take resistance in the library's units, so one library
# is read for them.
read_liberty [lindex [dict get $liberty ss] 0]

# Cut resistances
# The tech LEF gives the cuts no resistance, so the platform's correlated
# values are used: 17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7
# and 6.3 on V8 (setRC.tcl of the ASAP7 platform). The signal nets stay on
# M2 to M7, so V8 and V9 carry no extracted wire.
source $platform_dir/setRC.tcl
foreach layer {V1 V2 V3 V4 V5 V6 V7} {
  if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} {
    error "extract: no resistance on $layer"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef_file
