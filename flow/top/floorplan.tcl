# Floorplan of khaki_mma

source [file dirname [info script]]/setup.tcl
read_physical_libraries
read_verilog $netlist
link_design khaki_mma

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_size {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no abstract for $name"
  }
  return [list [expr {double([$master getWidth]) / $dbu}] \
               [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Each macro is found by its master and the start of its instance name, so a
# wrapper level in the netlist changes nothing here.
proc find_macro {master pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# sizes
lassign [master_size mma_tile]         tile_w  tile_h
lassign [master_size fakeram_256x128]  small_w small_h
lassign [master_size fakeram7_256x256] wide_w  wide_h
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_w [expr {double([$found getWidth]) / $dbu}]
    set row_h  [expr {double([$found getHeight]) / $dbu}]
  }
}

# Hops are flop to flop across a channel, so each tile's input must face the
# output of the same name on its neighbour.
set tile_master [[ord::get_db] findMaster mma_tile]
set misaligned 0
foreach term [$tile_master getMTerms] {
  set name [$term getName]
  if {![regexp {^(act|drain|wgt)_in_(.*)$} $name -> lane rest]} {
    continue
  }
  set partner [$tile_master findMTerm ${lane}_out_$rest]
  if {$partner eq "NULL"} {
    incr misaligned
    continue
  }
  set in_box  [$term getBBox]
  set out_box [$partner getBBox]
  if {$lane eq "wgt"} {
    set offset [expr {[$in_box xMin] - [$out_box xMin]}]
  } else {
    set offset [expr {[$in_box yMin] - [$out_box yMin]}]
  }
  if {$offset != 0} {
    incr misaligned
  }
}
puts "floorplan: $misaligned tile pins do not line up with their neighbour's"

# tile grid
set pitch_x [snap_up [expr {$tile_w + $channel}] $site_w]
set pitch_y [snap_up [expr {$tile_h + $channel}] $row_h]
set grid_w  [expr {($grid_columns - 1) * $pitch_x + $tile_w}]
set grid_h  [expr {($grid_rows - 1) * $pitch_y + $tile_h}]
set channel_x [expr {$pitch_x - $tile_w}]
set channel_y [expr {$pitch_y - $tile_h}]
if {$channel_x > 10.0 || $channel_y > 10.0} {
  error "channels of $channel_x x $channel_y um exceed 10 um"
}

# strips around the grid at their least
set west  [expr {$small_w + $sram_halo + $row_feeder_width}]
set east  [expr {$collector_width + $sram_halo + $small_w}]
set north [expr {$wide_h + $sram_halo + $col_feeder_height}]
set south $south_strip_height

# Grow the feeder, collector and south strips by one margin until cells
# after the scan swap, taps and macros fill the core to the target
# utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }

  # a flop counts at the size of the scan flop that replaces it
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set width0  [expr {$west + $grid_w + $east}]
set height0 [expr {$south + $grid_h + $north}]
set needed  [expr {($cell_area + $macro_area) / ($target_utilization / 100.0)}]
set margin  0.0
if {$needed > $width0 * $height0} {
  set b [expr {$width0 + 2.0 * $height0}]
  set c [expr {$width0 * $height0 - $needed}]
  set margin [expr {(-$b + sqrt($b * $b - 8.0 * $c)) / 4.0}]
}
set west  [expr {$west + $margin}]
set east  [expr {$east + $margin}]
set south [expr {$south + $margin}]

set core_w [snap_up [expr {$west + $grid_w + $east}] $site_w]
set core_h [snap_up [expr {$south + $grid_h + $north}] $row_h]
set core_x [snap_up $core_margin $site_w]
set core_y [snap_up $core_margin $row_h]
set die_w  [expr {$core_w + 2 * $core_x}]
set die_h  [expr {$core_h + 2 * $core_y}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]
source $platform_dir/openRoad/make_tracks.tcl
read_constraints

set core_top   [expr {$core_y + $core_h}]
set core_right [expr {$core_x + $core_w}]
set grid_x [snap_up [expr {$core_x + $west}] $site_w]
set grid_y [snap_up [expr {$core_y + $south}] $row_h]
set grid_top   [expr {$grid_y + $grid_h}]
set grid_right [expr {$grid_x + $grid_w}]
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, channels %.3f x %.3f um" \
  $die_w $die_h $tile_w $tile_h $channel_x $channel_y]

# tiles, row 0 to the north and column 0 to the west
for {set r 0} {$r < $grid_rows} {incr r} {
  for {set c 0} {$c < $grid_columns} {incr c} {
    set inst [find_macro mma_tile u_tile_${r}_${c}]
    place_macro -macro_name [$inst getName] -orientation R0 \
      -location [list [expr {$grid_x + $c * $pitch_x}] \
                      [expr {$grid_top - $tile_h - $r * $pitch_y}]]
  }
}

# Weight buffers at the north edge. Their pins are on the west edge, so
# buffer 0 is mirrored to face buffer 1 across the column feeder's origin
# above the grid's north-west corner.
set wide_y [expr {$core_top - $wide_h}]
set inst [find_macro fakeram7_256x256 u_wgt_buf_0*]
place_macro -macro_name [$inst getName] -orientation MY -location [list $core_x $wide_y]
set wgt_gap [expr {2.0 * ($grid_x - $core_x - $wide_w)}]
set wgt1_x [snap_up [expr {$core_x + $wide_w + $wgt_gap}] $site_w]
set inst [find_macro fakeram7_256x256 u_wgt_buf_1*]
place_macro -macro_name [$inst getName] -orientation R0 -location [list $wgt1_x $wide_y]

# activation buffers on the west edge below them, mirrored to face the row feeder
set act_top [expr {$wide_y - $sram_gap}]
for {set b 0} {$b < 2} {incr b} {
  set inst [find_macro fakeram_256x128 u_act_buf_${b}*]
  set y [snap_down [expr {$act_top - ($b + 1) * $small_h - $b * $sram_gap}] $row_h]
  place_macro -macro_name [$inst getName] -orientation MY -location [list $core_x $y]
}

# Result buffers on the east edge, each beside its tile row, pins facing
# the collector. They are taller than a tile row's pitch, so they spread
# evenly about the grid's middle.
set result_pitch [expr {max($pitch_y, $small_h + $sram_gap)}]
set grid_middle  [expr {$grid_y + $grid_h / 2.0}]
set result_x     [snap_down [expr {$core_right - $small_w}] $site_w]
for {set r 0} {$r < $grid_rows} {incr r} {
  set inst [find_macro fakeram_256x128 u_res_buf_${r}*]
  set centre [expr {$grid_middle + ($grid_rows / 2.0 - 0.5 - $r) * $result_pitch}]
  set y [snap_down [expr {$centre - $small_h / 2.0}] $row_h]
  place_macro -macro_name [$inst getName] -orientation R0 -location [list $result_x $y]
}

# Every macro stays where it is from here on.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# The tile grid and its channels carry no cells: its rows and a margin
# around it are removed, and a hard blockage covers it.
set halo [expr {round($tile_halo * $dbu)}]
set box_x0 [expr {1 << 30}]
set box_y0 [expr {1 << 30}]
set box_x1 0
set box_y1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mma_tile"} {
    set bbox [$inst getBBox]
    set box_x0 [expr {min($box_x0, [$bbox xMin] - $halo)}]
    set box_y0 [expr {min($box_y0, [$bbox yMin] - $halo)}]
    set box_x1 [expr {max($box_x1, [$bbox xMax] + $halo)}]
    set box_y1 [expr {max($box_y1, [$bbox yMax] + $halo)}]
  }
}
set grid_box [lmap v [list $box_x0 $box_y0 $box_x1 $box_y1] {expr {double($v) / $dbu}}]
foreach row [$block getRows] {
  set bbox [$row getBBox]
  if {[$bbox yMin] >= $box_y1 || [$bbox yMax] <= $box_y0} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set x0 [$bbox xMin]
  set x1 [$bbox xMax]
  set y  [$bbox yMin]
  odb::dbRow_destroy $row
  set left_sites [expr {($box_x0 - $x0) / $step}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $x0 $y $orient HORIZONTAL $left_sites $step
  }
  set right_start [expr {$x0 + int(ceil(double($box_x1 - $x0) / $step)) * $step}]
  set right_sites [expr {($x1 - $right_start) / $step}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $right_start $y $orient HORIZONTAL $right_sites $step
  }
}
create_blockage -region $grid_box


# pins
proc place_pin_line {names layer side start pitch} {
  global die_w die_h
  set position $start
  foreach name $names {
    switch $side {
      south { set location [list $position 0] }
      north { set location [list $position $die_h] }
      west  { set location [list 0 $position] }
      east  { set location [list $die_w $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# load at the south-west end, unload at the south-east end
set load_pins [concat load_valid load_ready [bus load_data 256]]
place_pin_line $load_pins $pin_layer_vertical south [expr {$core_x + $edge_inset}] $pin_pitch
set unload_pins [concat unload_valid unload_ready unload_last [bus unload_data 256]]
set unload_start [expr {$core_right - $edge_inset - ([llength $unload_pins] - 1) * $pin_pitch}]
place_pin_line $unload_pins $pin_layer_vertical south $unload_start $pin_pitch

# command, interrupt, clock, reset and the top's core chains in the middle
set middle_pins [concat core_clk core_rst_n scan_enable \
  cmd_valid cmd_ready [bus cmd_data 64] irq_fault]
foreach chain $top_chains {
  lappend middle_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set middle_start [expr {$die_w / 2.0 - ([llength $middle_pins] - 1) * $pin_pitch / 2.0}]
place_pin_line $middle_pins $pin_layer_vertical south $middle_start $pin_pitch

# ring at the north edge, east of the sequencer
set ring_pins [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 8] \
  ring_out_valid [bus ring_out_data 8] [bus ring_node_id 3] \
  "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]"]
set ring_centre [expr {$wgt1_x + $wide_w + ($core_right - $wgt1_x - $wide_w) / 2.0}]
set ring_start [expr {$ring_centre - ([llength $ring_pins] - 1) * $pin_pitch / 2.0}]
place_pin_line $ring_pins $pin_layer_vertical north $ring_start $pin_pitch

# Tile-row chains enter at the west tile and leave at the east tile of their row.
for {set r 0} {$r < $grid_rows} {incr r} {
  set centre [expr {$grid_top - $tile_h / 2.0 - $r * $pitch_y}]
  set names {}
  set outs {}
  for {set c 0} {$c < 2} {incr c} {
    lappend names "scan_in\[[expr {2 * $r + $c}]\]"
    lappend outs  "scan_out\[[expr {2 * $r + $c}]\]"
  }
  place_pin_line $names $pin_layer_horizontal west $centre $pin_pitch
  place_pin_line $outs  $pin_layer_horizontal east $centre $pin_pitch
}

# Control units in the north strip east of the weight buffers, with the
# sequencer beside the operand buffers it addresses and the configuration
# registers beside the ring node. Left free, the configuration registers
# follow their tile pins over the whole die and the decode between them
# crosses it several times.
proc unit_region {name units boxes {type INCLUSIVE}} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  set area 0.0
  foreach box $boxes {
    lassign [lmap v $box {expr {round($v * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    foreach unit $units {
      if {[string match "$unit.*" [$inst getName]]} {
        $group addInst $inst
        incr members
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
  }
  puts [format "floorplan: region %s, %d cells of %.0f um2 in %.0f um2" $name $members $cell_area $area]
}

set strip_y [expr {$core_top - $wide_h}]
set strip_x [expr {$wgt1_x + $wide_w + $sram_halo}]
set ring_x  [expr {$ring_centre - $ring_region_width / 2.0}]
unit_region control_sequencer {u_sequencer} [list [list $strip_x $strip_y $ring_x $core_top]]
unit_region control_ring {u_ring u_ring_reset u_config} \
  [list [list $ring_x $strip_y [expr {$result_x - $sram_halo}] $core_top]]

# The load unit takes the south-west corner by its pins and the west edge
# below the activation buffers, up which its bus runs.
set act_bottom [expr {$act_top - 2 * $small_h - $sram_gap}]
set load_end [expr {$core_x + $edge_inset + [llength $load_pins] * $pin_pitch}]
unit_region load {u_load} [list \
  [list $core_x $core_y [expr {$load_end + $load_region_margin}] [expr {$grid_y - $tile_halo}]] \
  [list $core_x [expr {$grid_y - $tile_halo}] [expr {$core_x + $small_w + $sram_halo}] [expr {$act_bottom - $sram_halo}]]]

# The command stage and the two core reset synchronizers stay by the middle
# pins, so the command input and the port gating keep their short paths and
# only the stage's output makes the long way north to the sequencer. The
# region is a fence, because the timing-driven placer pulled the stage into the
# north strip past an inclusive one, and the 550 ps input delay of the command
# port then missed by 140 ps.
set middle_end [expr {$middle_start + [llength $middle_pins] * $pin_pitch}]
unit_region command {u_cmd_stage u_core_reset u_port_reset} [list \
  [list [expr {$middle_start - $command_region_margin}] $core_y \
        [expr {$middle_end + $command_region_margin}] [expr {$grid_y - $tile_halo}]]] EXCLUSIVE

# taps and the keep-out around every macro
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# outline figures
set core_area [expr {$core_w * $core_h}]
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "floorplan: core %.3f x %.3f um, grid at (%.3f, %.3f) %.3f x %.3f um" \
  $core_w $core_h $grid_x $grid_y $grid_w $grid_h]
puts [format "floorplan: macros %.0f um2, cells %.0f um2, taps %.0f um2, utilization %.1f%%" \
  $macro_area $cell_area $tap_area [expr {100.0 * ($macro_area + $cell_area + $tap_area) / $core_area}]]

# Clock rows
# The clock stage places its trunk, leaf and repeater buffers on one row in
# each strip beside the grid, where the legalizer had moved a leaf by 22 um
# once the strips were full. The global placement keeps three rows there
# free, and the legalizer moves few cells into them.
foreach clock_y [list [expr {$grid_y - $tile_halo - 1.5}] [expr {$grid_top + $tile_halo + 0.5}]] {
  create_blockage -soft -region [list $core_x [expr {$clock_y - $row_h}] $core_right [expr {$clock_y + 2 * $row_h}]]
}

save_stage 2_floorplan
