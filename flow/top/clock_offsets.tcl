# Offsets of the routed clock tree from the clock stage's estimate
#
# The trial pass of the clock stage is routed and extracted here. For each
# half, tile pin and tap, the extracted arrival at SS less the estimate is
# written out, and the final pass of the clock stage aims at the estimate
# that gives the wanted routed arrival.

source [file dirname [info script]]/setup.tcl
read_db $build_dir/4_trial_2_route.odb
set ::clock_tree_built 1
read_constraints func
source $build_dir/4_trial.estimates.tcl
set block [ord::get_db_block]

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/4_trial.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/4_trial.spef
}
read_constraints func

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Register clock pins below a net, through buffers and clock gates
proc clock_pins_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[clock_pins_below [$output getNet]]
      }
    } elseif {[$iterm isClocked]} {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $found
}

set routed {}
dict set routed half,north [expr {([pin_arrival clk_north_west/A] + [pin_arrival clk_north_east/A]) / 2.0}]
dict set routed half,south [expr {([pin_arrival clk_south_west/A] + [pin_arrival clk_south_east/A]) / 2.0}]
for {set r 0} {$r < $grid_rows} {incr r} {
  for {set c 0} {$c < $grid_columns} {incr c} {
    dict set routed pin,$r,$c [pin_arrival u_tile_${r}_$c/core_clk]
  }
}
foreach item $clock_taps {
  lassign $item key name
  set pins [clock_pins_below [[[$block findInst $name] findITerm Y] getNet]]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  dict set routed tap,$key [expr {$sum / max(1, [llength $pins])}]
}

set record [open $build_dir/clock_offsets.tcl w]
puts $record "# Routed less estimated clock arrival at SS, in ps, written by flow/top/clock_offsets.tcl"
set offsets {}
dict for {key estimate} $clock_estimates {
  if {![dict exists $routed $key]} {
    error "clock offsets: no routed arrival for $key"
  }
  set offset [expr {[dict get $routed $key] - $estimate}]
  dict set offsets $key [format %.1f $offset]
  puts [format "clock: %-34s estimate %6.1f ps, routed %6.1f ps, offset %6.1f ps" $key $estimate \
    [dict get $routed $key] $offset]
}
puts $record [list set offsets $offsets]
close $record
