# Offsets of the routed clock tree from the clock stage's estimate
#
# The trial pass of the clock stage is routed here and read as sign-off reads
# it: OpenROAD's extraction, and OpenSTA at SS and at FF, one corner a run.
# For each tile pin and tap the SS arrival less the estimate is written out,
# and the final pass of the clock stage aims at the estimate that gives the
# wanted routed arrival. The tile pins' offsets also share out what FF reads
# apart from SS, so that the worse corner's spread is the smallest.

source [file dirname [info script]]/setup.tcl
read_db $build_dir/4_trial_2_route.odb
set ::clock_tree_built 1
read_constraints func
source $build_dir/4_trial.estimates.tcl
set block [ord::get_db_block]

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

# pins behind each key
set pin_lists {}
foreach half {north south} {
  dict set pin_lists half,$half [list clk_${half}_west/A clk_${half}_east/A]
}
for {set r 0} {$r < $grid_rows} {incr r} {
  for {set c 0} {$c < $grid_columns} {incr c} {
    dict set pin_lists pin,$r,$c [list u_tile_${r}_$c/core_clk]
  }
}
foreach item $clock_taps {
  lassign $item key name
  dict set pin_lists tap,$key [clock_pins_below [[[$block findInst $name] findITerm Y] getNet]]
}
set pins_file [open $build_dir/4_trial.clock_pins w]
dict for {key pins} $pin_lists {
  puts $pins_file [concat [list $key] $pins]
}
close $pins_file

# extraction and arrivals
extract_wires $build_dir/4_trial $build_dir/4_trial.spef
write_def $build_dir/4_trial.arrivals.def
set ::env(ARRIVALS_DEF) $build_dir/4_trial.arrivals.def
set ::env(ARRIVALS_SPEF) $build_dir/4_trial.spef
set ::env(ARRIVALS_PINS) $build_dir/4_trial.clock_pins
foreach corner {ss ff} {
  set ::env(CORNER) $corner
  set ::env(ARRIVALS_OUT) $build_dir/4_trial.arrivals_$corner.tcl
  exec openroad -threads $threads -no_splash -exit $flow_dir/clock_arrivals.tcl >& $build_dir/4_trial.arrivals_$corner.log
  source $build_dir/4_trial.arrivals_$corner.tcl
  set routed($corner) $arrivals
}
file delete $build_dir/4_trial.arrivals.def

# FF against SS at the tile pins: ratio of the means, and each pin's residue
set sum_ss 0.0
set sum_ff 0.0
set tile_keys [lsearch -all -inline [dict keys $clock_estimates] pin,*]
foreach key $tile_keys {
  set sum_ss [expr {$sum_ss + [dict get $routed(ss) $key]}]
  set sum_ff [expr {$sum_ff + [dict get $routed(ff) $key]}]
}
set ratio [expr {$sum_ff / $sum_ss}]
set mean_residue 0.0
foreach key $tile_keys {
  set residue($key) [expr {[dict get $routed(ff) $key] - $ratio * [dict get $routed(ss) $key]}]
  set mean_residue [expr {$mean_residue + $residue($key) / [llength $tile_keys]}]
}
puts [format "clock: FF over SS at the tile pins %.3f" $ratio]

set record [open $build_dir/clock_offsets.tcl w]
puts $record "# Routed less estimated clock arrival at SS, in ps, written by flow/top/clock_offsets.tcl"
set offsets {}
dict for {key estimate} $clock_estimates {
  if {![dict exists $routed(ss) $key] || ![dict exists $routed(ff) $key]} {
    error "clock offsets: no routed arrival for $key"
  }
  set offset [expr {[dict get $routed(ss) $key] - $estimate}]

  # A pin that FF reads later than SS scaled is aimed earlier at SS by the
  # share that leaves both corners equally far off.
  set share 0.0
  if {[string match pin,* $key]} {
    set share [expr {($residue($key) - $mean_residue) / (1.0 + $ratio)}]
  }
  dict set offsets $key [format %.1f [expr {$offset + $share}]]
  puts [format "clock: %-34s estimate %6.1f ps, routed SS %6.1f ps, FF %6.1f ps, offset %6.1f ps, FF share %5.1f ps" \
    $key $estimate [dict get $routed(ss) $key] [dict get $routed(ff) $key] $offset $share]
}
puts $record [list set offsets $offsets]
close $record
