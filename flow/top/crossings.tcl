# Planned crossings of the tile grid
#
# No cell can stand over the grid or in its channels, so a signal that joins
# units on opposite sides of the grid runs one unbuffered span from a buffer
# at one edge to a buffer at the other. The specification's floorplan section
# derives the longest span that meets the slew limit.

proc grid_box {block} {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mma_tile"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc is_tile {inst} {
  expr {[[$inst getMaster] getName] eq "mma_tile"}
}

# Where a pin stands for the plan
# A tile pin on the grid's outer edge stands just beyond the edge that it
# faces, since its wire leaves the grid there. Any other tile pin is over the
# grid and takes no part.
proc pin_point {iterm box} {
  lassign $box x0 y0 x1 y1
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  if {![is_tile [$iterm getInst]]} {
    return [list $x $y]
  }
  set reach 2000
  set distances [list [expr {$y1 - $y}] north [expr {$y - $y0}] south [expr {$x - $x0}] west [expr {$x1 - $x}] east]
  lassign [lsort -integer -stride 2 -index 0 $distances] distance side
  if {$distance > $reach} {
    return {}
  }
  switch $side {
    north {return [list $x [expr {$y1 + 1}]]}
    south {return [list $x [expr {$y0 - 1}]]}
    west {return [list [expr {$x0 - 1}] $y]}
    east {return [list [expr {$x1 + 1}] $y]}
  }
}

# Direction in which a wire from one point to another crosses the grid
# Both points beyond the same edge, a corner strip included, join along that
# strip and cross nothing.
proc crossing_direction {box from to} {
  lassign $box x0 y0 x1 y1
  lassign $from fx fy
  lassign $to tx ty
  set west [expr {$fx < $x0 && $tx < $x0}]
  set east [expr {$fx > $x1 && $tx > $x1}]
  set south [expr {$fy < $y0 && $ty < $y0}]
  set north [expr {$fy > $y1 && $ty > $y1}]
  if {(($fy < $y0 && $ty > $y1) || ($fy > $y1 && $ty < $y0)) && !$west && !$east} {
    return ns
  }
  if {(($fx < $x0 && $tx > $x1) || ($fx > $x1 && $tx < $x0)) && !$south && !$north} {
    return ew
  }
  return ""
}

proc edge_side {box point direction} {
  lassign $box x0 y0 x1 y1
  lassign $point x y
  if {$direction eq "ns"} {
    return [expr {$y < $y0 ? "south" : "north"}]
  }
  return [expr {$x < $x0 ? "west" : "east"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Far load groups: for each signal net, the loads that its driver reaches
# only across the grid, by direction
proc crossing_groups {block} {
  set box [grid_box $block]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set from [pin_point $driver $box]
    if {![llength $from]} {
      continue
    }
    set groups {}
    foreach iterm [net_loads $net] {
      set to [pin_point $iterm $box]
      if {![llength $to]} {
        continue
      }
      set direction [crossing_direction $box $from $to]
      if {$direction ne ""} {
        dict lappend groups $direction $iterm
      }
    }
    dict for {direction loads} $groups {
      lappend found [list $net $driver $direction $loads [edge_side $box $from $direction]]
    }
  }
  return $found
}

proc single_buffer {inst} {
  set master [$inst getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && [regexp {^BUF} [$master getName]]}]
}

proc drive_strength {inst} {
  if {[regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> strength]} {
    return $strength
  }
  return 0
}

proc sta_pins {iterms} {
  lmap iterm $iterms {get_pins [string map {\\ {}} [$iterm getName]]}
}

proc mean_point {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]
}

# Spans
# Each far load group gets a buffer at the driver's edge, which drives the
# span alone, and one at the far edge, which drives the group. A driver that
# is a buffer with the group as its only loads serves as the first, and a
# group of one buffer as the second. Weak span drivers take the span
# driver's cell, since the span's derivation holds for BUFx16f and up.
proc plan_crossings {block driver_cell receiver_cell} {
  set spans {}
  set inserted 0
  foreach group [crossing_groups $block] {
    lassign $group net driver direction loads near_side
    set near [$driver getInst]
    set origin [$near getLocation]
    if {[llength [net_loads $net]] != [llength $loads] || [is_tile $near] || ![single_buffer $near]} {
      lassign [mean_point [list $driver]] x y
      insert_buffer -buffer_cell $driver_cell -net [$net getName] -load_pins [sta_pins $loads] \
        -location [list $x $y] -buffer_name crossing_near -net_name crossing_span
      set near [[net_driver [[lindex $loads 0] getNet]] getInst]
      incr inserted
    } elseif {[drive_strength $near] < 16} {
      $near swapMaster [[ord::get_db] findMaster $driver_cell]
    }
    set span [[lindex $loads 0] getNet]
    set far_loads [net_loads $span]
    set far [[lindex $far_loads 0] getInst]
    if {[llength $far_loads] != 1 || [is_tile $far] || ![single_buffer $far]} {
      lassign [mean_point $far_loads] x y
      insert_buffer -buffer_cell $receiver_cell -net [$span getName] -load_pins [sta_pins $far_loads] \
        -location [list $x $y] -buffer_name crossing_far -net_name crossing_far
      set far [[net_driver [[lindex $far_loads 0] getNet]] getInst]
      incr inserted
    }
    lappend spans [list $direction $near_side $near $far [lindex $origin [expr {$direction eq "ns" ? 0 : 1}]]]
  }
  puts "crossings: [llength $spans] spans, $inserted edge buffers inserted"
  return $spans
}

# Rows by their lower edge, for putting a buffer on a site
proc row_index {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  return $rows
}

proc row_at {rows y x} {
  if {![dict exists $rows $y]} {
    return {}
  }
  foreach row [dict get $rows $y] {
    lassign $row x0 x1
    if {$x >= $x0 && $x < $x1} {
      return $row
    }
  }
  return {}
}

# Fixed cells by row, which a buffer must not overlap
proc fixed_spans {block} {
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [is_tile $inst]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

proc overlaps {taken y x0 x1} {
  if {![dict exists $taken $y]} {
    return 0
  }
  foreach item [dict get $taken $y] {
    lassign $item a b
    if {$x0 < $b && $a < $x1} {
      return 1
    }
  }
  return 0
}

# Spans that end on an asynchronous reset or a clock pin, through buffers
# and inverters, get a free line on each side, since a glitch coupled into
# them resets or clocks registers at random.
proc sensitive_span {far} {
  set nets [list [[net_driver_of $far] getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_tile $inst]} {
          if {[regexp {rst|clk} $pin]} {
            return 1
          }
        } elseif {$pin in {RESETN SETN CLK}} {
          return 1
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[net_driver_of $inst] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# Buffers on their lines
# The spans of each direction lie on lines a pitch apart about their
# drivers' mean, in the drivers' order, since spans on neighbouring tracks
# coupled up to 0.1 fF/um. Sensitive spans take three lines. Each buffer stands just outside the keep-out at
# its edge. Where buffers are wider than the pitch, neighbours step back by
# a row each, and a buffer that meets a tap moves along its row by sites.
# The buffers are fixed before legalization, so that the rest moves around
# them.
proc place_spans {block spans keep_out pitch} {
  lassign [grid_box $block] x0 y0 x1 y1
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($keep_out * $dbu)}]
  set step [expr {round($pitch * $dbu)}]
  set row_height 270
  set rows [row_index $block]
  set taken [fixed_spans $block]
  set widest 0
  foreach span $spans {
    foreach inst [lrange $span 2 3] {
      set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
    }
  }
  set stagger [expr {$widest / $step + 1}]
  set placed {}
  foreach direction {ns ew} {
    set chosen [lsearch -all -inline -index 0 $spans $direction]
    set count [llength $chosen]
    if {!$count} {
      continue
    }
    set sum 0
    foreach span $chosen {
      set sum [expr {$sum + [lindex $span 4]}]
    }
    set slots {}
    set slot 0
    foreach span [lsort -integer -index 4 $chosen] {
      if {[sensitive_span [lindex $span 3]]} {
        puts "crossings: [[[net_driver_of [lindex $span 2]] getNet] getName] ends on a reset or clock pin"
        incr slot
        lappend slots [list $slot $span]
        incr slot 2
      } else {
        lappend slots [list $slot $span]
        incr slot
      }
    }
    set first [expr {round($sum / $count - ($slot - 1) * $step / 2.0)}]
    foreach item $slots {
      lassign $item index span
      lassign $span direction near_side near far
      set line [expr {$first + $index * $step}]
      set far_side [dict get {north south south north west east east west} $near_side]
      foreach inst [list $near $far] side [list $near_side $far_side] {
        set master [$inst getMaster]
        set width [$master getWidth]
        switch $side {
          south {
            set y [expr {(($y0 - $margin - $row_height) / $row_height) * $row_height - ($index % $stagger) * $row_height}]
            set x [expr {$line - $width / 2}]
          }
          north {
            set y [expr {(($y1 + $margin + $row_height - 1) / $row_height) * $row_height + ($index % $stagger) * $row_height}]
            set x [expr {$line - $width / 2}]
          }
          west {
            set y [expr {(($line - $row_height / 2) / $row_height) * $row_height}]
            set x [expr {$x0 - $margin - $width}]
          }
          east {
            set y [expr {(($line - $row_height / 2) / $row_height) * $row_height}]
            set x [expr {$x1 + $margin}]
          }
        }
        set row [row_at $rows $y $x]
        if {![llength $row]} {
          error "crossings: no row at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [$inst getName]"
        }
        lassign $row row_x0 row_x1 orient site
        set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
        set shift 0
        while {[overlaps $taken $y [expr {$x + $shift}] [expr {$x + $shift + $width}]]} {
          set shift [expr {$shift > 0 ? -$shift : $site - $shift}]
          if {abs($shift) > 100 * $site} {
            error "crossings: no free site near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [$inst getName]"
          }
        }
        set x [expr {$x + $shift}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
      }
      lappend placed [list $near $far]
    }
  }
  puts "crossings: [llength $placed] spans put on lines $pitch um apart at the grid's edges"
  return $placed
}

# Locked spans
# Later repair must neither move, resize nor rebuffer a span, since the
# derivation holds only for a span between two edge buffers on its line. The
# buffers are locked and both they and the span net are kept from repair.
# The record lets each later stage confirm that nothing changed.
proc lock_spans {block placed record} {
  set target [open $record w]
  foreach pair $placed {
    lassign $pair near far
    set span [[net_driver_of $near] getNet]
    foreach inst $pair {
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
    }
    $span setDoNotTouch 1
    puts $target [join [list [$span getName] {*}[span_state $near] {*}[span_state $far]] "\t"]
  }
  close $target
}

proc net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "crossings: [$inst getName] has no output"
}

proc span_state {inst} {
  list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]
}

# Stops the stage where a span differs from its record
proc check_spans {block record} {
  set source [open $record]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  set changed {}
  foreach line $lines {
    set fields [split $line "\t"]
    set name [lindex $fields 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend changed "$name is gone"
      continue
    }
    foreach {inst_name master x y status} [lrange $fields 1 end] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        lappend changed "$inst_name of $name is gone"
      } elseif {[span_state $inst] ne [list $inst_name $master $x $y $status]} {
        lappend changed "$inst_name of $name is now [span_state $inst], was $master $x $y $status"
      }
    }
    set driver [net_driver $net]
    set loads [net_loads $net]
    if {$driver eq "" || [[$driver getInst] getName] ne [lindex $fields 1] || [llength $loads] != 1 ||
        [[[lindex $loads 0] getInst] getName] ne [lindex $fields 6]} {
      lappend changed "$name no longer joins [lindex $fields 1] to [lindex $fields 6] alone"
    }
  }
  set loose {}
  foreach group [crossing_groups $block] {
    set net [lindex $group 0]
    if {![$net isDoNotTouch]} {
      lappend loose [$net getName]
    }
  }
  puts "crossings: [llength $lines] spans checked, [llength $changed] changed, [llength $loose] crossings outside the plan"
  if {[llength $changed] || [llength $loose]} {
    error "crossings: spans changed after the plan: [join [concat $changed $loose] {; }]"
  }
}
