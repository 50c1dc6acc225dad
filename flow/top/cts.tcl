# Clock trees of khaki_mma, then setup and hold repair on the propagated clocks

source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_6_detail_place.odb
read_constraints
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# grid and tile clock pins
set grid_x0 1e9
set grid_y0 1e9
set grid_x1 -1e9
set grid_y1 -1e9
for {set r 0} {$r < $grid_rows} {incr r} {
  for {set c 0} {$c < $grid_columns} {incr c} {
    set tile [$block findInst u_tile_${r}_$c]
    set bbox [$tile getBBox]
    set grid_x0 [expr {min($grid_x0, double([$bbox xMin]) / $dbu)}]
    set grid_y0 [expr {min($grid_y0, double([$bbox yMin]) / $dbu)}]
    set grid_x1 [expr {max($grid_x1, double([$bbox xMax]) / $dbu)}]
    set grid_y1 [expr {max($grid_y1, double([$bbox yMax]) / $dbu)}]
    set tile_pin($r,$c) [$tile findITerm core_clk]
    lassign [$tile_pin($r,$c) getAvgXY] found x y
    set column_x($c) [expr {double($x) / $dbu}]
  }
}
set grid_middle_x [expr {($grid_x0 + $grid_x1) / 2.0}]

# Every sink leaves the port net, which from here on drives the root alone.
set clock_net [[$block findBTerm core_clk] getNet]
set register_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "mma_tile"} {
    lappend register_sinks $iterm
  }
  $iterm disconnect
}

# Buffers are placed by script, legalized with the rest, and then fixed.
# The channels carry no supply rails and no taps, so every buffer stands in
# the strips around the grid, at the grid's south and north edges.
set clock_buffers_made {}
proc clock_buffer {name master x y input} {
  global block clock_buffers_made
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend clock_buffers_made $inst
  return $output
}

set south_y [expr {$grid_y0 - $tile_halo - 1.5}]
set north_y [expr {$grid_y1 + $tile_halo + 0.5}]

# Trunk: one root by the port drives the north half up the middle channel on
# M7. Another drives the south half over a wire of the same delay, out west
# along the south strip and back, so that both halves keep step at every
# corner. A chain of buffers in its place kept step only at SS.
set trunk [clock_buffer clk_root_north $clock_trunk_buffer $grid_middle_x [expr {$south_y - 6.0}] $clock_net]
set south_trunk [clock_buffer clk_root_south $clock_trunk_buffer [expr {$grid_middle_x - 3.0}] [expr {$south_y - 6.0}] $clock_net]
set south_trunk [clock_buffer clk_south_turn $clock_trunk_buffer [expr {$grid_middle_x - $clock_south_turn}] \
  [expr {$south_y - 6.0}] $south_trunk]

# Halves: each spreads along its strip in an H to the columns, and a leaf
# buffer per tile drives that tile's pin on its own wire over the grid.
proc half_tree {half y input rows} {
  global column_x tile_pin clock_half_buffer clock_node_buffer clock_leaf_buffer
  set middle [expr {($column_x(0) + $column_x(3)) / 2.0}]
  set half_net [clock_buffer clk_${half} $clock_half_buffer $middle $y $input]
  foreach {side left right} {west 0 1 east 2 3} {
    set node_x [expr {($column_x($left) + $column_x($right)) / 2.0}]
    set node_net [clock_buffer clk_${half}_$side $clock_node_buffer $node_x $y $half_net]
    foreach c [list $left $right] {
      foreach r $rows {
        set leaf_net [clock_buffer clk_tile_${r}_$c $clock_leaf_buffer $column_x($c) $y $node_net]
        $tile_pin($r,$c) connect $leaf_net
      }
    }
  }
}
half_tree north $north_y $trunk {0 1}
half_tree south $south_y $south_trunk {2 3}

# The clock gates drive whole trees, so they take a stronger gate of the
# same function.
foreach iterm $register_sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}

# Registers, SRAMs and clock gates: taps by half, by side and by kind, each
# at the middle of its sinks. A tap is reached along its strip through
# repeaters, and some taps through extra stages that set when their trees
# arrive, so that the top's registers meet the tiles' registers.
set middle_y [expr {($grid_y0 + $grid_y1) / 2.0}]
foreach iterm $register_sinks {
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set half [expr {$y > $middle_y ? "north" : "south"}]
  set side [expr {$x < $grid_x0 ? "west" : ($x > $grid_x1 ? "east" : "middle")}]
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
  lappend sinks($half,$side,$kind) $iterm
}

proc tap {key start_y input} {
  global grid_middle_x sinks dbu clock_tap_buffer clock_repeater clock_repeater_spacing clock_tap_delay
  set x 0.0
  set y 0.0
  foreach iterm $sinks($key) {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr {$x + double($sink_x) / $dbu}]
    set y [expr {$y + double($sink_y) / $dbu}]
  }
  set x [expr {$x / [llength $sinks($key)]}]
  set y [expr {$y / [llength $sinks($key)]}]
  set name clk_[string map {, _} $key]

  # extra stages by the trunk, then repeaters along the strip and up or down the side
  set stage 0
  set extra 0
  if {[dict exists $clock_tap_delay $key]} {
    set extra [dict get $clock_tap_delay $key]
  }
  for {set i 0} {$i < $extra} {incr i} {
    set input [clock_buffer ${name}_stage_$stage $clock_repeater \
      [expr {$grid_middle_x + 6.0 * ($x > $grid_middle_x ? 1 : -1)}] $start_y $input]
    incr stage
  }
  set along [expr {abs($x - $grid_middle_x)}]
  set across [expr {abs($y - $start_y)}]
  set length [expr {$along + $across}]
  set repeaters [expr {int(floor($length / $clock_repeater_spacing))}]
  for {set i 1} {$i <= $repeaters} {incr i} {
    set distance [expr {$length * $i / ($repeaters + 1)}]
    if {$distance <= $along} {
      set point [list [expr {$grid_middle_x + ($x > $grid_middle_x ? 1 : -1) * $distance}] $start_y]
    } else {
      set point [list $x [expr {$start_y + ($y > $start_y ? 1 : -1) * ($distance - $along)}]]
    }
    set input [clock_buffer ${name}_stage_$stage $clock_repeater {*}$point $input]
    incr stage
  }
  set tap_net [clock_buffer $name $clock_tap_buffer $x $y $input]
  foreach iterm $sinks($key) {
    $iterm connect $tap_net
  }
  return $tap_net
}

# Each half's registers and gates get a root of their own by the half's
# buffer, so that the taps' wires load neither the trunk nor the tiles' tree.
set register_root(north) [clock_buffer clk_north_registers $clock_half_buffer \
  [expr {$grid_middle_x + 3.0}] $north_y $trunk]
set register_root(south) [clock_buffer clk_south_registers $clock_half_buffer \
  [expr {$grid_middle_x + 3.0}] $south_y $south_trunk]
set taps {}
foreach key [lsort [array names sinks]] {
  set half [lindex [split $key ,] 0]
  lappend taps [tap $key [set ${half}_y] $register_root($half)]
}

# Buffers by the middle pins stand inside the command fence, so they join it.
set command_group [$block findGroup command]
set command_region [$command_group getRegion]
foreach inst $clock_buffers_made {
  lassign [$inst getLocation] x y
  foreach box [$command_region getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $command_group addInst $inst
    }
  }
}
global_connect
detailed_placement
foreach inst $clock_buffers_made {
  $inst setPlacementStatus FIRM
}

# Registers behind a gated net, through the tree builder's buffers
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
      set output [[$iterm getInst] findITerm Y]
      lappend found {*}[gated_registers [$output getNet]]
    } elseif {[$iterm isClocked]} {
      lappend found $iterm
    }
  }
  return $found
}

# The tap that a clock gate hangs on, through the tree builder's buffers
proc tap_of {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 40} {incr level} {
    if {[string match clk_*_gates_out [$net getName]]} {
      return [$net getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# Below the taps and the clock gates the tree builder makes the trees. The
# nets above them are ours and are left as they are.
set tree_nets [lmap net $taps {$net getName}]
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tool_options clock_tree_synthesis]
detailed_placement

# The trees behind the clock gates are built one by one, so their
# registers arrive apart, and the shift registers between the gated stages
# of a feeder then miss hold. Each gate whose registers come early is
# padded at its clock input, in stages, to the latest gate of its tap.
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set latest 0.0
  foreach iterm [gated_registers [[$inst findITerm GCLK] getNet]] {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
  }
  set gate_tap [tap_of [$inst findITerm CLK]]
  dict set gate_latest $gate_tap [$inst getName] $latest
}
set padding {}
dict for {gate_tap gates} $gate_latest {
  set target [tcl::mathfunc::max {*}[dict values $gates]]
  dict for {name latest} $gates {
    set stages [expr {int(round(($target - $latest) / $clock_pad_delay))}]
    if {$stages > 0} {
      lappend padding $name $stages
    }
  }
}
foreach {name stages} $padding {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set input [$clock_pin getNet]
  $clock_pin disconnect
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set input [clock_buffer clk_pad_${stage}_[regsub -all {[^A-Za-z0-9]+} $name _] $clock_pad_buffer \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $input]
  }
  $clock_pin connect $input
  puts "clock: $name padded by $stages stages"
}
global_connect
detailed_placement

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints

# Repair on global routes, as after placement
global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options {repair_timing -hold}]

# Once more in the functional mode, whose port budgets take another
# register nearest the mean arrival than the flow mode's
read_constraints func
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin {*}[tool_options {repair_timing -hold}]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

save_stage 4_cts
