# Clock insertion from the core_clk port to every flop and SRAM clock pin
# through the hierarchy, and the skew between flops
#
#   CORNER=SS TOP_NETLIST=... TILE_NETLIST=... TOP_SPEF=... TILE_SPEF=... \
#     SDC=constraints/khaki_mma.sdc sta -no_init -exit scripts/insertion_delay.tcl

set check_name INSERTION
source [file dirname [info script]]/flat_read.tcl

set insertion_limit 595.0
set skew_limit 100.0

# The SRAMs' clock pins count for insertion but not for skew, since the tree
# may clock them early on purpose.
set flops {}
set srams {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock core_clk] -filter "direction == input"] {
  if {![get_property $pin is_clock]} {
    continue
  }
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend srams $pin
  } else {
    lappend flops $pin
  }
}
if {![llength $flops]} {
  stop INSERTION "no flop is clocked by core_clk"
}

set latest -1e9
set earliest 1e9
foreach pin $flops {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e6} {
    report_item unclocked/[get_full_name $pin] 0 "no clock arrival"
    continue
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
set skew [expr {$latest - $earliest}]
foreach pin $srams {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e6} {
    report_item unclocked/[get_full_name $pin] 0 "no clock arrival"
    continue
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
set in_tiles 0
foreach pin $flops {
  if {[string match u_tile_* [get_full_name $pin]]} {
    incr in_tiles
  }
}

report_item insertion [expr {$latest <= $insertion_limit}] \
  [format "%.1f ps at %s, over %d flops (%d in tiles) and %d SRAMs (limit %.0f)" \
    $latest $latest_pin [llength $flops] $in_tiles [llength $srams] $insertion_limit]
report_item skew [expr {$skew <= $skew_limit}] \
  [format "%.1f ps over the flops, from %.1f ps at %s (limit %.0f)" $skew $earliest $earliest_pin $skew_limit]
if {[llength $srams]} {
  set sram_arrivals [lmap pin $srams {get_property $pin arrival_max_rise}]
  puts [format "     SRAM clock pins: %d, from %.1f to %.1f ps" [llength $srams] [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
}

finish INSERTION
