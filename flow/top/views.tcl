# Timing view of the routed top at one corner
#
# Each corner gets a session of its own, since with several loaded the fast
# view takes the slow corner's clock-to-output and hides hold misses.

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

foreach lib [concat [corner_libraries [string toupper $corner]] $sram_libs \
    [list $tile_views/mma_tile_$corner.lib]] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb

# Constraints without the port driver, which the model would count into
# every arc. The view is written in flow mode, with scan_enable free, so
# that it keeps the arcs of the shift paths too.
set source [open $sdc_file]
set lines [split [read $source] "\n"]
close $source
set view_sdc $view_dir/khaki_mma_$corner.sdc
set target [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $target $line
  }
}
close $target
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1

extract_parasitics -ext_model_file $extraction_rules
write_spef $view_dir/khaki_mma_$corner.spef
read_spef $view_dir/khaki_mma_$corner.spef
read_sdc $view_sdc

write_timing_model -library_name khaki_mma_$corner -cell_name khaki_mma $view_dir/khaki_mma_$corner.lib
report_checks -path_delay min_max -format end > $view_dir/khaki_mma_$corner.timing.rpt
