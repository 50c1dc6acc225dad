# Release 1.1 ECO on the routed 1.0 top: the error log's slot field
#
# The logical change comes from flow/eco/derive.py. New cells go on free
# sites next to the cells they connect to, taking only the fillers there, and
# no released cell moves. Only the nets whose pins changed lose their wires
# and are routed again.

source [file dirname [info script]]/../top/setup.tcl
source [file dirname [info script]]/settings.tcl
set released_dir [env_or ECO_RELEASED_DIR build/top]
read_db $released_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $build_dir/patch.tcl

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Each net's pins, with their cells and places, to find the nets that an edit touched
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set before [net_pins $block]
set placed_before [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master]} {
    dict set placed_before [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
  }
}
global_route -start_incremental

# Logical change
set added {}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach cell [concat $eco_cells $eco_flops] {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend added $inst
}
foreach rewire $eco_rewires {
  lassign $rewire name pin old new
  set iterm [[find_inst $name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old} {
    error "eco: $name/$pin is on [[$iterm getNet] getName], not $old"
  }
  $iterm disconnect
  $iterm connect [find_net $new]
}
puts "eco: [llength $eco_cells] cells and [llength $eco_flops] registers added, [llength $eco_rewires] pins rewired"

# Dead logic
# The released cone behind each rewired pin now drives nothing. Its cells
# go, back to the first cell that still has a load, and their sites are
# filled again below.
set swept {}
set swept_nets {}
set gaps {}
set nets_left [lmap rewire $eco_rewires {lindex $rewire 2}]
while {[llength $nets_left]} {
  set name [lindex $nets_left 0]
  set nets_left [lrange $nets_left 1 end]
  # A net that two swept cells read is listed twice, and is gone the second time.
  if {[lsearch -exact $swept_nets $name] >= 0} {
    continue
  }
  set net [find_net $name]
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq "" || [$driver isDoNotTouch] ||
      [regexp {^(SDF|DFF|ICG|TIE)} [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets_left [[$iterm getNet] getName]
    }
  }
  set box [$driver getBBox]
  lappend gaps [list [$box xMin] [$box xMax] [$box yMin] [$driver getOrient]]
  lappend swept [$driver getName]
  lappend swept_nets $name
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: [llength $swept] released cells left without a load removed: [join $swept {, }]"

# Clock leaves
# A new register takes the nearest leaf of the ungated core_clk tree, which
# is the tree of every register in the collector and the configuration block.
proc clock_root {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]] || [clock_root $net] ne "core_clk"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net {*}[inst_centre [$iterm getInst]]]
    }
  }
}
puts "eco: [llength $leaves] leaves of the ungated core_clk tree"

# Places
# Each new cell aims at the median of the released cells it connects to, and
# a cell that meets only new cells at the median of their aims.
proc connected_insts {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [string match clknet* [$net getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return [lsort -unique $found]
}

set aims [dict create]
set new_names [lmap inst $added {$inst getName}]
set is_new [dict create]
foreach name $new_names {
  dict set is_new $name 1
}
for {set round 0} {$round < 10 && [dict size $aims] < [llength $added]} {incr round} {
  foreach inst $added {
    set name [$inst getName]
    if {[dict exists $aims $name]} {
      continue
    }
    set points {}
    foreach other [connected_insts $inst] {
      set other_name [$other getName]
      if {$other_name ni $new_names} {
        lappend points [inst_centre $other]
      } elseif {[dict exists $aims $other_name]} {
        lappend points [dict get $aims $other_name]
      }
    }
    if {[llength $points]} {
      set xs [lsort -integer [lmap point $points {lindex $point 0}]]
      set ys [lsort -integer [lmap point $points {lindex $point 1}]]
      set middle [expr {[llength $points] / 2}]
      dict set aims $name [list [lindex $xs $middle] [lindex $ys $middle]]
    }
  }
}
if {[dict size $aims] < [llength $added]} {
  error "eco: [expr {[llength $added] - [dict size $aims]}] new cells connect to nothing placed"
}

# Free sites
# Sites are free where only fillers stand. The window around the aims is
# read once, and each new cell takes the free run of sites nearest its aim.
set window [um 40]
set x_low [expr {1 << 30}]
set y_low [expr {1 << 30}]
set x_high 0
set y_high 0
dict for {name aim} $aims {
  lassign $aim x y
  set x_low [expr {min($x_low, $x - $window)}]
  set y_low [expr {min($y_low, $y - $window)}]
  set x_high [expr {max($x_high, $x + $window)}]
  set y_high [expr {max($y_high, $y + $window)}]
}
set taken [dict create]
set fillers [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} {
    continue
  }
  if {[dict exists $is_new [$inst getName]]} {
    continue
  }
  set is_filler [string match FILLER* [[$inst getMaster] getName]]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
    if {$is_filler} {
      dict lappend fillers $y [list [$box xMin] [$box xMax] $inst]
    } else {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Cells of an exclusive region may not have company.
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    continue
  }
  foreach box [$region getBoundaries] {
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

set rows [row_index $block]
set row_ys [lsort -integer [dict keys $rows]]
set removed_fillers {}

proc place_new {inst aim} {
  global rows row_ys taken fillers gaps removed_fillers
  lassign $aim aim_x aim_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 1e30
  set by_distance [lsort -integer -index 0 [lmap y $row_ys {list [expr {abs($y + 135 - $aim_y)}] $y}]]
  foreach item $by_distance {
    lassign $item dy y
    if {$dy > [um 80] || $dy >= $best_cost} {
      break
    }
    foreach row [dict get $rows $y] {
      lassign $row row_x0 row_x1 orient site
      set start [expr {$row_x0 + (($aim_x - $width / 2 - $row_x0) / $site) * $site}]
      for {set step 0} {$step < 4000} {incr step} {
        foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          set cost [expr {abs($x + $width / 2 - $aim_x) + $dy}]
          if {$cost >= $best_cost || $x < $row_x0 || $x + $width > $row_x1} {
            continue
          }
          if {![overlaps $taken $y $x [expr {$x + $width}]]} {
            set best [list $x $y $orient]
            set best_cost $cost
          }
        }
        if {$step * $site > $best_cost} {
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free sites for [$inst getName]"
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend taken $y [list $x [expr {$x + $width}]]

  # Fillers under the cell go, and what they covered beside it is filled again.
  set kept {}
  if {[dict exists $fillers $y]} {
    foreach filler [dict get $fillers $y] {
      lassign $filler a b filler_inst
      if {$a < $x + $width && $x < $b} {
        lappend removed_fillers [$filler_inst getName]
        if {$a < $x} {
          lappend gaps [list $a $x $y $orient]
        }
        if {$b > $x + $width} {
          lappend gaps [list [expr {$x + $width}] $b $y $orient]
        }
        odb::dbInst_destroy $filler_inst
      } else {
        lappend kept $filler
      }
    }
    dict set fillers $y $kept
  }
  return $best_cost
}

proc place_all {insts} {
  global aims
  set sorted [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} $insts]
  foreach inst $sorted {
    set cost [place_new $inst [dict get $aims [$inst getName]]]
    puts [format "eco: %s (%s) at %.3f %.3f um, %.2f um from its aim" [$inst getName] \
      [[$inst getMaster] getName] {*}[lmap v [$inst getLocation] {expr {$v / double($::dbu)}}] \
      [expr {$cost / double($::dbu)}]]
  }
}
place_all $added

# Leaf driver size
# A size change keeps the driver's origin, so the wider cell takes sites to
# its right, which must hold fillers only.
set resized {}
set resized_names [dict create]
foreach {name master_name} [env_or ECO_RESIZE $eco_resize] {
  set inst [find_inst $name]
  set master [$db findMaster $master_name]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [expr {$x0 + [$master getWidth]}]
  set y [$box yMin]
  set in_the_way {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] != $y || [$other_box xMax] <= $x0 || [$other_box xMin] >= $x1} {
      continue
    }
    if {![string match FILLER* [[$other getMaster] getName]]} {
      error "eco: [$other getName] stands where $name would grow to $master_name"
    }
    lappend in_the_way $other
  }
  foreach filler $in_the_way {
    set filler_box [$filler getBBox]
    lappend removed_fillers [$filler getName]
    if {[$filler_box xMax] > $x1} {
      lappend gaps [list $x1 [$filler_box xMax] $y [$inst getOrient]]
    }
    odb::dbInst_destroy $filler
  }
  set was [[$inst getMaster] getName]
  $inst swapMaster $master
  dict lappend taken $y [list $x0 $x1]
  lappend resized "$name $was $master_name"
  dict set resized_names $name 1
  puts "eco: $name from $was to $master_name, [llength $in_the_way] fillers taken out"
}

# Registers: clock, scan enable and the chain
proc nearest_leaf {inst} {
  lassign [inst_centre $inst] x y
  set best {}
  set best_distance 1e30
  foreach leaf $::leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc nearest_scan_flop {x y skip} {
  set best {}
  set best_distance 1e30
  foreach inst $::scan_flops {
    if {$inst in $skip} {
      continue
    }
    lassign [inst_centre $inst] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set flops [lmap flop $eco_flops {find_inst [lindex $flop 0]}]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $flops} {
    lappend scan_flops $inst
  }
}
foreach inst $flops {
  set leaf [nearest_leaf $inst]
  [$inst findITerm CLK] connect $leaf
  set neighbour [nearest_scan_flop {*}[inst_centre $inst] {}]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  puts "eco: [$inst getName] clocked by [$leaf getName], scan enable of [$neighbour getName]"
}

# The new registers join the chain after the released scan flop nearest to
# their mean, in order of distance, and the flop that followed it in the
# chain follows the last of them.
set x 0
set y 0
foreach inst $flops {
  lassign [inst_centre $inst] flop_x flop_y
  set x [expr {$x + $flop_x}]
  set y [expr {$y + $flop_y}]
}
set x [expr {$x / [llength $flops]}]
set y [expr {$y / [llength $flops]}]
set skip {}
while 1 {
  set head [nearest_scan_flop $x $y $skip]
  set head_net [[$head findITerm QN] getNet]
  set next {}
  foreach iterm [$head_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  if {$next ne ""} {
    break
  }
  lappend skip $head
}
set order {}
set left $flops
set from $head
while {[llength $left]} {
  lassign [inst_centre $from] from_x from_y
  set best {}
  set best_distance 1e30
  foreach inst $left {
    lassign [inst_centre $inst] flop_x flop_y
    set distance [expr {abs($flop_x - $from_x) + abs($flop_y - $from_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  set from $best
}
$next disconnect
set previous_net $head_net
foreach inst $order {
  [$inst findITerm SI] connect $previous_net
  set previous_net [[$inst findITerm QN] getNet]
}
$next connect $previous_net
puts "eco: chain [$head getName] -> [join [lmap inst $order {$inst getName}] { -> }] -> [[$next getInst] getName]"

# Slew and load on the touched nets
# The repair may change only what the ECO added: every released cell and
# every untouched net is marked dont_touch for it, and the marks come off
# after. Its buffers then go on free sites like the rest.
proc touched_nets {} {
  set now [net_pins $::block]
  set found {}
  dict for {name members} $now {
    if {![dict exists $::before $name] || [dict get $::before $name] ne $members} {
      lappend found $name
    }
  }
  return $found
}
set touched_now [touched_nets]
set marked_insts {}
set marked_nets {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [dict exists $placed_before [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend marked_insts $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && [$net getName] ni $touched_now} {
    $net setDoNotTouch 1
    lappend marked_nets $net
  }
}
estimate_parasitics -placement
read_constraints func
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach inst $marked_insts {
  $inst setDoNotTouch 0
}
foreach net $marked_nets {
  $net setDoNotTouch 0
}
set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] && ![dict exists $is_new $name] &&
      ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend repair_cells $inst
    dict set aims $name [inst_centre $inst]
  }
}
puts "eco: repair on the touched nets added [llength $repair_cells] cells"
if {[llength $repair_cells]} {
  place_all $repair_cells
}

# Hold on the touched ends
# The placement's estimate stands in for the wires until they are routed,
# so the margin is the ECO's own plus the estimate's error.
estimate_parasitics -placement
set touched_ends {}
foreach inst $flops {
  lappend touched_ends "[$inst getName]/D" "[$inst getName]/SI"
}
foreach rewire $eco_rewires {
  lappend touched_ends "[lindex $rewire 0]/D"
}
lappend touched_ends "[[$next getInst] getName]/SI"
set hold_buffers {}
set hold_margin [expr {$eco_hold_margin + $eco_estimate_margin}]
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach mode {flow func} {
    read_constraints $mode
    foreach end $touched_ends {
      set pin [get_pins $end]
      set slack [get_property $pin slack_min]
      if {$slack < $hold_margin} {
        dict set short $end $slack
      }
    }
  }
  puts "eco: hold round $round, [dict size $short] touched ends under $hold_margin ps"
  if {![dict size $short]} {
    break
  }
  set round_buffers {}
  dict for {end slack} $short {
    set count [llength $hold_buffers]
    set inserted [insert_buffer -buffer_cell $eco_port_hold_buffer -load_pins [get_pins $end] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count]
    if {[catch {$inserted getName} buffer_name]} {
      set buffer_name [get_full_name $inserted]
    }
    set buffer [find_inst $buffer_name]
    lappend hold_buffers $buffer
    lappend round_buffers $buffer
    puts [format "eco: %s at %.1f ps of hold gets %s" $end $slack $buffer_name]
  }
  foreach buffer $round_buffers {
    dict set aims [$buffer getName] [inst_centre $buffer]
  }
  place_all $round_buffers
  estimate_parasitics -placement
}
read_constraints func
foreach end $touched_ends {
  set pin [get_pins $end]
  puts [format "eco: %s setup %.1f ps, hold %.1f ps (placement estimate)" $end \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Fillers again, in what the new cells left of the sites they took
set fill_count 0
foreach gap $gaps {
  lassign $gap a b y orient
  while {$a < $b} {
    set master_name [expr {$b - $a >= 108 ? "FILLER_ASAP7_75t_L" : "FILLERxp5_ASAP7_75t_L"}]
    set master [$db findMaster $master_name]
    if {[overlaps $taken $y $a [expr {$a + [$master getWidth]}]]} {
      incr a 54
      continue
    }
    set filler [odb::dbInst_create $block $master eco_fill_$fill_count]
    $filler setOrient $orient
    $filler setLocation $a $y
    $filler setPlacementStatus PLACED
    dict lappend taken $y [list $a [expr {$a + [$master getWidth]}]]
    incr fill_count
    incr a [$master getWidth]
  }
}
puts "eco: [llength $removed_fillers] fillers taken out, $fill_count put back in what the new cells left"

# No released cell moved
set moved {}
dict for {name place} $placed_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" && $name in $swept} {
    continue
  } elseif {$inst eq "NULL"} {
    lappend moved "$name (removed)"
  } elseif {[list [$inst getLocation] [$inst getOrient]] ne [lrange $place 1 2]} {
    lappend moved $name
  } elseif {[[$inst getMaster] getName] ne [lindex $place 0] && ![dict exists $resized_names $name]} {
    lappend moved "$name (resized)"
  }
}
if {[llength $moved]} {
  error "eco: released cells moved or changed: [join [lrange $moved 0 9] {, }]"
}

# Wires of the touched nets are taken up and routed again.
set after [net_pins $block]
set touched {}
dict for {name members} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $members} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
}
dict for {name members} $before {
  if {![dict exists $after $name]} {
    lappend touched $name
  }
}
puts "eco: [llength $touched] nets touched: [join [lsort $touched] { }]"
source $flow_dir/glitch_rules.tcl
assign_glitch_rules $block
global_route -end_incremental

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/5_3_eco.drc.rpt -verbose 1
set markers 0
if {[file exists $build_dir/5_3_eco.drc.rpt]} {
  set report [open $build_dir/5_3_eco.drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco: $markers markers left"
if {$markers > 0} {
  error "the ECO route left $markers markers"
}
global_connect
check_placement

# The record of the change, for the run record
set record [open $build_dir/eco_change.txt w]
puts $record "added [llength $added] [join [lmap inst $added {$inst getName}] { }]"
puts $record "repair_cells [llength $repair_cells] [join [lmap inst $repair_cells {$inst getName}] { }]"
puts $record "hold_buffers [llength $hold_buffers] [join [lmap inst $hold_buffers {$inst getName}] { }]"
puts $record "cells_resized [llength $resized] [join $resized {, }]"
puts $record "cells_removed [llength $swept] [join $swept { }]"
puts $record "fillers_removed [llength $removed_fillers] [join $removed_fillers { }]"
puts $record "fillers_added $fill_count"
puts $record "nets_touched [llength $touched] [join [lsort $touched] { }]"
close $record

save_stage 5_3_eco
