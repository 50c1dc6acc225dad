# Clock arrivals of a routed top at one corner, in OpenROAD with its own
# extraction, as sign-off reads them
#
# ARRIVALS_DEF names the layout, ARRIVALS_SPEF its extraction, ARRIVALS_PINS a
# file of lines "key pin pin ...", ARRIVALS_OUT the Tcl file written, and
# CORNER the corner (ss or ff). One corner is loaded at a time.

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set corner $::env(CORNER)

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $tile_lef]] {
  read_lef $lef
}
foreach lib [concat [dict get $liberty $corner] $sram_libs [list [dict get $tile_lib $corner]]] {
  read_liberty $lib
}
read_def $::env(ARRIVALS_DEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
read_spef $::env(ARRIVALS_SPEF)

set pins_file [open $::env(ARRIVALS_PINS)]
set output [open $::env(ARRIVALS_OUT) w]
puts $output "# Mean clock arrival at $corner in ps, written by flow/top/clock_arrivals.tcl"
puts $output "set arrivals {}"
while {[gets $pins_file line] >= 0} {
  set key [lindex $line 0]
  set sum 0.0
  set count 0
  foreach name [lrange $line 1 end] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      error "clock arrivals: no arrival at $name"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "clock arrivals: no pin for $key"
  }
  puts $output [list dict set arrivals $key [format %.2f [expr {$sum / $count}]]]
}
close $pins_file
close $output
