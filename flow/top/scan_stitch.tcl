# Scan chains of khaki_mma's own flops, stitched by location and clock tap

source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_4_gate_clones.odb
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round($scan_band * $dbu)}]

# The port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Rows of flops in bands of scan_band, the direction alternating from band
# to band, so that each link is short.
proc band_order {flops direction} {
  global band
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst $x $y]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $keyed]
  return [lmap item $keyed {list [lindex $item 2] [lindex $item 3] [lindex $item 4]}]
}

# Up the west half of a group and down the east half, so that a chain
# starts and ends near the same edge.
proc loop_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  return [concat [band_order [lrange $by_x 0 [expr {$half - 1}]] up] \
                 [band_order [lrange $by_x $half end] down]]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties the top's scan outputs low through a buffer, which now takes
# the chain's last flop instead.
proc drive_scan_out {name net} {
  global db block
  set out_net [port_net $name]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        $input disconnect
        $input connect $net
        return
      }
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::scan_out_buffer] ${name}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
}

# flops by clock domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch $port {
    core_clk { lappend core_flops [list $inst $x $y] }
    ring_clk { lappend ring_flops [list $inst $x $y] }
    default  { error "scan stitch: no clock port found for [$inst getName]" }
  }
}

# The flops of one clock tap follow each other in the chain, where the first
# of them would come in location order, and within a tap those of one clock
# gate, because a link between two trees shares only the clock path above
# both and needed a hold buffer. The
# clock stage puts a feeder's gates on taps by lane group, and other flops on
# taps by half of the die, by side of the grid and by whether they serve a
# port.
set grid_x0 1e12
set grid_x1 -1e12
set grid_y0 1e12
set grid_y1 -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mma_tile"} {
    set box [$inst getBBox]
    set grid_x0 [expr {min($grid_x0, [$box xMin])}]
    set grid_x1 [expr {max($grid_x1, [$box xMax])}]
    set grid_y0 [expr {min($grid_y0, [$box yMin])}]
    set grid_y1 [expr {max($grid_y1, [$box yMax])}]
  }
}
set grid_middle_y [expr {($grid_y0 + $grid_y1) / 2}]
set port_registers [port_registers]

proc clock_tap_of {inst x y} {
  global grid_x0 grid_x1 grid_middle_y lanes_per_clock_group
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set feeder [lindex [split [$inst getName] .] 0]
      return $feeder,[expr {[lane_of [$inst getName]] / $lanes_per_clock_group}]
    }
  }
  set half [expr {$y > $grid_middle_y ? "north" : "south"}]
  set side [expr {$x < $grid_x0 ? "west" : ($x > $grid_x1 ? "east" : "middle")}]
  if {[dict exists $::port_registers [string map {\\ {}} [$inst getName]]]} {
    return $half,$side,ports
  }
  return $half,$side
}

proc tap_order {flops} {
  set keyed {}
  set position 0
  foreach flop $flops {
    set tap [clock_tap_of {*}$flop]
    set clock [[[lindex $flop 0] findITerm CLK] getNet]
    if {![info exists first($tap)]} {
      set first($tap) $position
    }
    if {![info exists first($clock)]} {
      set first($clock) $position
    }
    lappend keyed [list $first($tap) $first($clock) $position $flop]
    incr position
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order [lmap item $keyed {lindex $item 3}]

  # The chain still ends on the flop that location order ends on, by the
  # scan output's edge, since a chain that ended on a far tap missed the
  # output's budget by 9 ps.
  set last [lsearch -exact $order [lindex $flops end]]
  return [concat [lreplace $order $last $last] [list [lindex $flops end]]]
}

# Core flops part into vertical slices of equal count, one chain each,
# from west to east.
set chains {}
set by_x [lsort -integer -index 1 $core_flops]
set count [llength $by_x]
set slices [llength $top_chains]
for {set k 0} {$k < $slices} {incr k} {
  set first [expr {$k * $count / $slices}]
  set last  [expr {($k + 1) * $count / $slices - 1}]
  lappend chains [lindex $top_chains $k] [tap_order [loop_order [lrange $by_x $first $last]]]
}
lappend chains $ring_chain [tap_order [loop_order $ring_flops]]

# A chain never ends on a synchronizer's first stage.
set listing [open $build_dir/scan_chains.txt w]
puts $listing "# chain position instance (SDFH has QN only, so each stage inverts)"
foreach {chain flops} $chains {
  set order [lmap flop $flops {lindex $flop 0}]
  set end [expr {[llength $order] - 1}]
  if {[regexp {sync\.meta} [[lindex $order $end] getName]]} {
    for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
      set other [lindex $order $i]
      if {![regexp {sync\.meta} [$other getName]]} {
        set order [lreplace $order $i $i [lindex $order $end]]
        set order [lreplace $order $end $end $other]
        break
      }
    }
  }

  set net [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    set input [$inst findITerm SI]
    $input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_${chain}_$position]
      $output connect $net
    }
    puts $listing "$chain $position [$inst getName]"
    incr position
  }
  drive_scan_out "scan_out\[$chain\]" $net
  puts "scan stitch: chain $chain has $position flops"
}
close $listing

save_stage 3_4_scan_stitch
