# Timing view of the routed top at one corner and mode
#
# Each corner gets a session of its own, since with several loaded the fast
# view takes the slow corner's clock-to-output and hides hold misses.

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set mode [env_or VIEW_MODE func]
if {$mode ni {func shift flow}} {
  error "views.tcl: VIEW_MODE is $mode, and must be func, shift or flow"
}
set view_name [expr {$mode eq "func" ? "khaki_mma_$corner" : "khaki_mma_${mode}_$corner"}]
set view_dir $build_dir/views
file mkdir $view_dir

foreach lib [concat [corner_libraries [string toupper $corner]] $sram_libs \
    [list $tile_views/mma_tile_$corner.lib]] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb

# Constraints without the port drivers
# The model would count the clock port's driver into every arc. The data
# ports' drivers and the loads change none of its tables, which are indexed
# by the slew and load at each pin, so the drivers go too and the
# integration's own set the slews. The default view is the functional one,
# with scan_enable held low. The flow mode's view differs from it only
# by setup and hold arcs on scan_enable (1.25 ns of setup at SS), which the
# integration can time only against the shift clock.
set source [open $sdc_file]
set lines [split [read $source] "\n"]
close $source
set view_sdc $view_dir/$view_name.sdc
set target [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $target $line
  }
}
close $target
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# Parasitics, written once a corner with the functional view
set spef $view_dir/khaki_mma_$corner.spef
if {$mode eq "func" || ![file exists $spef]} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
}
read_spef $spef
read_sdc $view_sdc

write_timing_model -library_name $view_name -cell_name khaki_mma $view_dir/$view_name.lib
report_checks -path_delay min_max -format end > $view_dir/$view_name.timing.rpt
