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

# Parasitics of the final database, as flat timing and the hand-off read them
set spef $view_dir/khaki_mma_$corner.spef
file copy -force $build_dir/6_final.spef $spef
read_spef $spef
read_sdc $view_sdc

write_timing_model -library_name $view_name -cell_name khaki_mma $view_dir/$view_name.lib
report_checks -path_delay min_max -format end > $view_dir/$view_name.timing.rpt

# Earliest insertion over the flops
# The model's shortest clock tree path ends at an SRAM clock pin, which the
# tree clocks early on purpose, 4 to 8 ps ahead of the flops. The integration
# balances to the earliest insertion over the flops alone, so a second model
# with the clocks stopped at the SRAM clock pins gives the view its
# min_clock_tree_path tables. Its other arcs lack the SRAMs and are dropped.
proc clock_tree_tables {text kind} {
  set templates {}
  foreach {-> name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name $index
  }
  set pattern "timing_type : ${kind}_clock_tree_path;"
  append pattern {\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
  set tables {}
  foreach {whole rise_template rise fall_template fall} [regexp -all -indices -inline $pattern $text] {
    if {![regexp {.*pin\("([^"]+)"\)} [string range $text 0 [lindex $whole 0]] -> pin]} {
      error "views.tcl: a clock tree path has no pin"
    }
    set indexes {}
    foreach template [list $rise_template $fall_template] {
      set name [string range $text {*}$template]
      lappend indexes [expr {$name eq "scalar" ? "scalar" : [dict get $templates $name]}]
    }
    dict set tables $pin [list $indexes $rise $fall [string range $text {*}$rise] [string range $text {*}$fall]]
  }
  return $tables
}

proc read_text {file} {
  set source [open $file]
  set text [read $source]
  close $source
  return $text
}

set sram_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] \
  -filter "is_clock == 1"]
if {[llength $sram_clock_pins]} {
  set_sense -type clock -stop_propagation $sram_clock_pins
  set flop_model $view_dir/$view_name.flops.lib
  write_timing_model -library_name $view_name -cell_name khaki_mma $flop_model
  set text [read_text $view_dir/$view_name.lib]
  set tables [clock_tree_tables $text min]
  set flop_tables [clock_tree_tables [read_text $flop_model] min]
  file delete $flop_model
  if {![dict size $tables] || [lsort [dict keys $tables]] ne [lsort [dict keys $flop_tables]]} {
    error "views.tcl: the two models give clock tree paths on different pins"
  }

  # values replaced from the end of the file, so that earlier ranges stay put
  set edits {}
  dict for {pin table} $tables {
    lassign $table indexes rise fall
    lassign [dict get $flop_tables $pin] flop_indexes -> -> flop_rise flop_fall
    if {$indexes ne $flop_indexes} {
      error "views.tcl: the two models index the clock tree paths of $pin differently"
    }
    lappend edits [list {*}$rise $flop_rise] [list {*}$fall $flop_fall]
  }
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit first last values
    set text [string replace $text $first $last $values]
  }
  set target [open $view_dir/$view_name.lib w]
  puts -nonewline $target $text
  close $target
}
