# Timing view and parasitics of the routed tile at one corner and mode, for the top
#
# Each corner gets a session of its own: with several loaded, the fast view
# took the slow corner's clock-to-output and hid hold misses at the top.

source flow/tile/settings.tcl
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]
set corner $::env(VIEW_CORNER)
set tag [string toupper $corner]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$mode ni {func flow}} {
    error "views.tcl: VIEW_MODE is $mode, and must be func or flow"
}
set view_name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set view_dir $build_dir/views
file mkdir $view_dir

# Liberty of this corner alone
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}
read_db $build_dir/6_final.odb

# Constraints without the port driver
# The model would count the driving cell of the clock port into every arc
# (25 ps), and the top would read hold at the tile's inputs that much better
# than flat timing does. The released view is the functional one, with
# scan_enable held low. The top's layout and synthesis read the flow mode's
# view, with scan_enable free, which keeps the arcs of the shift paths too.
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
read_sdc $view_sdc

# Parasitics
# The kit has one set of extraction rules, so the three files agree. The flow
# mode's view extracts them again and keeps no copy, because reading the
# functional view's file moved some of its tables by 0.01 ps.
set spef $view_dir/$view_name.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
if {$mode ne "func"} {
    file delete $spef
}

# Timing model
write_timing_model -library_name $view_name -cell_name $design $view_dir/$view_name.lib
report_checks -path_delay min_max -format end > $view_dir/$view_name.timing.rpt
