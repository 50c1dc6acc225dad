# Floorplan and scan targets of one level, held against its placed or final DEF and its flow settings
#
# Run in openroad:
#   LEVEL=mma_tile DEF=placed.def SETTINGS=flow/tile/settings.tcl \
#     openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
# EXTRA_LEFS lists further LEF files (the tile's abstract at the top). With
# STAGE=floorplan, what needs placed cells or stitched chains is not judged, and
# the verdict is PARTIAL at best.

# targets by level
set targets {
  mma_tile {
    utilization 58
    aspect {1.5 1.7}
    top_layer M6
    supply_layer M6
    chains 2
    sides {
      W {act_in_* drain_in_*}
      E {act_out_* drain_out_*}
      N {wgt_in_*}
      S {wgt_out_* core_clk core_rst_n bypass_* inject_* scan_*}
    }
    matching {act_in_ act_out_ drain_in_ drain_out_ wgt_in_ wgt_out_}
    pe_grid {4 9}
    pe_region {12.0 17.0}
    settings {grid_rows 4 grid_columns 9}
  }
  khaki_mma {
    utilization 53
    top_layer M7
    supply_layer M9
    chains 13
    sides {
      S {cmd_* load_* unload_* irq_*}
      N {ring_*}
    }
    south_order {load_* cmd_* unload_*}
    tile_grid {4 4}
    channel 10.0
    settings_utilization target_utilization
    settings {grid_rows 4 grid_columns 4 top_chains {8 9 10 11} ring_chain 12}
  }
}

# Utilization may sit this many points from the target, since scan cells and
# taps are in at global placement and repair buffers are not, and the final
# layout adds the clock tree and hold buffers. Fillers are not counted.
set utilization_tolerance 3.0

# A PE's cells may spread over this much more than its planned region.
set region_allowance 1.25

set failures 0
set unjudged {}

proc report_item {name ok text} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc not_judged {name} {
  puts [format "%-4s %-24s %s" "OPEN" $name "not judged before global placement"]
  lappend ::unjudged $name
}

proc finish {} {
  if {$::failures} {
    puts "FLOORPLAN FAIL $::level: $::failures items"
    exit 1
  }
  if {[llength $::unjudged]} {
    puts "FLOORPLAN PARTIAL $::level: not judged [join $::unjudged {, }]"
    exit 0
  }
  puts "FLOORPLAN PASS $::level"
  exit 0
}

proc stop {text} {
  report_item inputs 0 $text
  finish
}

proc some {items {count 5}} {
  set shown [lrange $items 0 [expr {$count - 1}]]
  if {[llength $items] > $count} {
    lappend shown "and [expr {[llength $items] - $count}] more"
  }
  return [join $shown ", "]
}

# inputs
foreach name {LEVEL DEF SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "unknown"}]
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set placed [expr {![info exists ::env(STAGE)] || $::env(STAGE) ne "floorplan"}]
if {![dict exists $targets $level]} {
  stop "no targets for level $level"
}
set target [dict get $targets $level]
foreach name {DEF SETTINGS} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    stop "$name file $::env($name) is missing or empty"
  }
}

# flow settings: the plain values that the flow's settings file sets
proc read_settings {path} {
  set values {}
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set\s+(\w+)\s+(.*?)\s*$} $line -> name value]} {
      dict set values $name [string trim $value "\"\{\} "]
    }
  }
  close $stream
  return $values
}
set settings [read_settings $::env(SETTINGS)]

proc setting {name} {
  if {![dict exists $::settings $name]} {
    report_item settings/$name 0 "the settings give no $name"
    return ""
  }
  return [dict get $::settings $name]
}

# design
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/fakeram_256x128.lef
read_lef $platform/fakeram7_256x256.lef
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    if {![file isfile $lef]} {
      stop "LEF $lef is missing"
    }
    read_lef $lef
  }
}
if {[catch {read_def $::env(DEF)} message]} {
  stop "the DEF cannot be read: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$block getName] ne $level} {
  report_item design 0 "the DEF holds [$block getName], not $level"
}

proc um {value} {
  return [expr {$value / $::units}]
}

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

proc is_flop {master} {
  return [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB\d)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ne "POWER"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The port that a net comes from, through repeaters and clock gates, with a
# leading ! where an odd number of inverters lies between.
proc root_port {net} {
  set inverted 0
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [expr {$inverted ? "!" : ""}][[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      set inverted [expr {$inverted ^ [regexp {^(INV|CKINV)} [$master getName]]}]
      set net [input_net $inst A]
    } elseif {[string match ICG* [$master getName]]} {
      set net [input_net $inst CLK]
    } elseif {[$master isBlock]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    } else {
      return ""
    }
  }
  return ""
}

# outline and utilization
set width [um [$die dx]]
set height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$core_area > 0 ? 100.0 * $cell_area / $core_area : 0}]
set wanted [dict get $target utilization]
report_item utilization [expr {abs($utilization - $wanted) <= $utilization_tolerance}] \
  [format "%.1f%% of a %.1f x %.1f um core (target %g%%, within %g points)" $utilization [um [$core dx]] [um [$core dy]] $wanted $utilization_tolerance]
if {[dict exists $target settings_utilization]} {
  set stated [setting [dict get $target settings_utilization]]
  if {$stated ne ""} {
    report_item settings/utilization [expr {[string is double -strict $stated] && $stated == $wanted}] "[dict get $target settings_utilization] is $stated (target $wanted)"
  }
}
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] low high
  set aspect [expr {$width / $height}]
  report_item outline [expr {$aspect >= $low && $aspect <= $high}] [format "%.1f x %.1f um, %.2f to 1 (%g to %g, wider than tall)" $width $height $aspect $low $high]
}

# routing layers
set top_layer [dict get $target top_layer]
set supply_layer [dict get $target supply_layer]
set stated [setting signal_layers]
if {$stated ne ""} {
  report_item settings/signal_layers [regexp "^M\[12\]-${top_layer}\$" $stated] "signal_layers is $stated (M1 or M2 to $top_layer)"
}
foreach {name wanted} [dict get $target settings] {
  set stated [setting $name]
  if {$stated ne ""} {
    report_item settings/$name [expr {$stated eq $wanted}] "$name is $stated (target $wanted)"
  }
}
if {[dict exists $target channel]} {
  set stated [setting channel]
  if {$stated ne ""} {
    report_item settings/channel [expr {[string is double -strict $stated] && $stated <= [dict get $target channel]}] "channel is $stated um (at most [dict get $target channel])"
  }
}

# ports: layers, sides and matching positions
set top_level [layer_level $top_layer]
set supply_level [layer_level $supply_layer]
set high_pins {}
set supply_faults {}
set supply_pins 0
set sides {}
set centres {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set supply [expr {[$port getSigType] in {POWER GROUND}}]
  set boxes {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    if {!$supply} {
      lappend high_pins "$name (not placed)"
    }
    continue
  }
  foreach box $boxes {
    set level_of [[$box getTechLayer] getRoutingLevel]
    if {$supply} {
      incr supply_pins
      if {$level_of != $supply_level} {
        lappend supply_faults "$name on [[$box getTechLayer] getName]"
      }
    } elseif {$level_of > $top_level} {
      lappend high_pins "$name on [[$box getTechLayer] getName]"
    }
  }
  if {$supply} {
    continue
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}] S [expr {$y - [$die yMin]}] N [expr {[$die yMax] - $y}]]
  set side W
  foreach {edge distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $edge
    }
  }
  dict set sides $name $side
  dict set centres $name [list [um $x] [um $y]]
}
report_item pins/layers [expr {![llength $high_pins]}] \
  [expr {[llength $high_pins] ? "signal pins above $top_layer: [some $high_pins]" : "every signal pin is placed, on $top_layer or below"}]
report_item pins/supply [expr {$supply_pins > 0 && ![llength $supply_faults]}] \
  [expr {$supply_pins == 0 ? "no supply pin" : [llength $supply_faults] ? "supply pins off $supply_layer: [some $supply_faults]" : "$supply_pins supply pin shapes on $supply_layer"}]

dict for {edge patterns} [dict get $target sides] {
  set wrong {}
  set count 0
  dict for {name side} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        if {$side ne $edge} {
          lappend wrong "$name on $side"
        }
        break
      }
    }
  }
  report_item pins/side_$edge [expr {$count > 0 && ![llength $wrong]}] \
    [expr {$count == 0 ? "no pin matches $patterns" : [llength $wrong] ? "[llength $wrong] of $count pins off the $edge edge: [some $wrong]" : "$count pins on the $edge edge"}]
}

if {[dict exists $target matching]} {
  foreach {from to} [dict get $target matching] {
    set unmatched {}
    set count 0
    dict for {name centre} $centres {
      if {![string match ${from}* $name]} {
        continue
      }
      set partner [string map [list $from $to] $name]
      incr count
      if {![dict exists $centres $partner]} {
        lappend unmatched "$partner missing"
        continue
      }
      lassign $centre x y
      lassign [dict get $centres $partner] partner_x partner_y
      set offset [expr {[dict get $sides $name] in {W E} ? abs($y - $partner_y) : abs($x - $partner_x)}]
      if {$offset > 0.01} {
        lappend unmatched [format "%s %.3f um from %s" $name $offset $partner]
      }
    }
    report_item pins/matching_$from [expr {$count > 0 && ![llength $unmatched]}] \
      [expr {$count == 0 ? "no pin ${from}*" : [llength $unmatched] ? "[llength $unmatched] of $count pins out of line: [some $unmatched]" : "$count pins in line with ${to}*"}]
  }
}

if {[dict exists $target south_order]} {
  set means {}
  foreach pattern [dict get $target south_order] {
    set xs {}
    dict for {name centre} $centres {
      if {[string match $pattern $name]} {
        lappend xs [lindex $centre 0]
      }
    }
    lappend means [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : -1}]
  }
  set ordered [expr {[lsort -real $means] eq $means && -1 ni $means}]
  report_item pins/south_order $ordered "mean x of [join [dict get $target south_order] {, }]: [join [lmap mean $means {format %.1f $mean}] {, }] um, west to east"
}

# supplies
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_item supplies [expr {![llength $loose]}] \
  [expr {[llength $loose] ? "[llength $loose] supply pins on no net: [some $loose]" : "every supply pin is on a net"}]

set high_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_level} {
        lappend high_wires "[$net getName] on [$layer getName]"
      }
    }
  }
}
set high_wires [lsort -unique $high_wires]
report_item grid/layers [expr {![llength $high_wires]}] \
  [expr {[llength $high_wires] ? "supply wires above $supply_layer: [some $high_wires]" : "the grid stays on $supply_layer and below"}]

# macros: legal, mirrored only, kept out
set grid [$tech getManufacturingGrid]
set illegal {}
set keepout 0.0
if {[llength $macros]} {
  set keepout [setting sram_halo]
  if {$keepout ne "" && (![string is double -strict $keepout] || $keepout <= 0)} {
    report_item settings/sram_halo 0 "sram_halo is $keepout, and the SRAMs need a keep-out"
  }
  if {![string is double -strict $keepout]} {
    set keepout 0.0
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend illegal "$name not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "$name off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $macro && [string compare [$other getName] $name] > 0} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend illegal "$name overlaps [$other getName]"
      }
    }
  }
  if {[string match fakeram* [[$macro getMaster] getName]] && [$macro getOrient] ni {R0 MY MX}} {
    lappend illegal "$name turned to [$macro getOrient]"
  }
  if {[[$macro getMaster] getName] eq "mma_tile" && [$macro getOrient] ne "R0"} {
    lappend illegal "$name turned to [$macro getOrient]"
  }
}
if {[llength $macros]} {
  report_item macros/legal [expr {![llength $illegal]}] \
    [expr {[llength $illegal] ? [some $illegal] : "[llength $macros] macros inside the die, on grid, apart, SRAMs only mirrored and tiles upright"}]
}

if {[llength $macros] && !$placed} {
  not_judged macros/keepout
} elseif {[llength $macros] && $keepout > 0} {
  set margin [expr {round($keepout * $units)}]
  set intruders {}
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[$box xMax] > [$macro_box xMin] - $margin && [$box xMin] < [$macro_box xMax] + $margin &&
          [$box yMax] > [$macro_box yMin] - $margin && [$box yMin] < [$macro_box yMax] + $margin} {
        lappend intruders "[$inst getName] by [$macro getName]"
        break
      }
    }
  }
  report_item macros/keepout [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells within $keepout um of a macro: [some $intruders 3]" : "no cell within $keepout um of a macro"}]
}

# top: SRAMs facing their logic, tile grid and channels
if {$level eq "khaki_mma"} {
  set faults {}
  set found {act 0 wgt 0 res 0}
  set weights {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orient [$macro getOrient]
    set facing [expr {$orient eq "MY" ? "E" : "W"}]
    if {[regexp {u_act_buf_\d} $name]} {
      dict incr found act
      if {$facing ne "E"} { lappend faults "$name pins face $facing" }
      if {[um [expr {[$box xMin] - [$core xMin]}]] > 10.0} { lappend faults "$name off the west edge" }
      if {[centre_y $box] < [$core yCenter]} { lappend faults "$name in the south half" }
    } elseif {[regexp {u_wgt_buf_\d} $name]} {
      dict incr found wgt
      lappend weights [list [$box xMin] $facing $name]
      if {[um [expr {[$core yMax] - [$box yMax]}]] > 10.0} { lappend faults "$name off the north edge" }
      if {[centre_x $box] > [$core xCenter]} { lappend faults "$name in the east half" }
    } elseif {[regexp {u_res_buf_(\d)} $name -> row]} {
      dict incr found res
      if {$facing ne "W"} { lappend faults "$name pins face $facing" }
      if {[um [expr {[$core xMax] - [$box xMax]}]] > 10.0} { lappend faults "$name off the east edge" }
      set tile [$block findInst u_tile_${row}_3]
      if {$tile ne "NULL"} {
        set tile_box [$tile getBBox]
        if {[$box yMax] <= [$tile_box yMin] || [$box yMin] >= [$tile_box yMax]} { lappend faults "$name not beside tile row $row" }
      }
    }
  }
  if {[llength $weights] == 2} {
    lassign [lsort -index 0 -integer $weights] west east
    if {[lindex $west 1] ne "E" || [lindex $east 1] ne "W"} {
      lappend faults "weight buffers do not face each other ([lindex $west 2] faces [lindex $west 1], [lindex $east 2] faces [lindex $east 1])"
    }
  }
  if {$found ne {act 2 wgt 2 res 4}} {
    lappend faults "SRAMs found: $found (2, 2 and 4 planned)"
  }
  report_item macros/sram_places [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [some $faults] : "activation buffers west, weight buffers north facing each other, result buffers east by their rows"}]

  lassign [dict get $target tile_grid] rows columns
  set limit [dict get $target channel]
  set faults {}
  set channels {}
  set widest 0.0
  set narrowest ""
  for {set r 0} {$r < $rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
      set tile [$block findInst u_tile_${r}_${c}]
      if {$tile eq "NULL"} {
        lappend faults "u_tile_${r}_${c} missing"
        continue
      }
      set box [$tile getBBox]
      foreach {dr dc} {0 1 1 0} {
        set neighbor [$block findInst u_tile_[expr {$r + $dr}]_[expr {$c + $dc}]]
        if {$neighbor eq "NULL"} {
          continue
        }
        set other [$neighbor getBBox]
        if {$dc} {
          set gap [um [expr {[$other xMin] - [$box xMax]}]]
          lappend channels [list [$box xMax] [expr {max([$box yMin], [$other yMin])}] [$other xMin] [expr {min([$box yMax], [$other yMax])}]]
        } else {
          set gap [um [expr {[$box yMin] - [$other yMax]}]]
          lappend channels [list [expr {max([$box xMin], [$other xMin])}] [$other yMax] [expr {min([$box xMax], [$other xMax])}] [$box yMin]]
        }
        puts [format "     channel u_tile_%d_%d [$neighbor getName] %.2f um" $r $c $gap]
        set widest [expr {max($widest, $gap)}]
        set narrowest [expr {$narrowest eq "" ? $gap : min($narrowest, $gap)}]
        if {$gap < 0 || $gap > $limit} {
          lappend faults [format "u_tile_%d_%d to [$neighbor getName]: %.2f um" $r $c $gap]
        }
      }
    }
  }
  report_item tiles/channels [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[some $faults] (limit $limit)" : [format "tiles in a %d x %d grid, %d channels of %.2f to %.2f um (limit %g)" $rows $columns [llength $channels] $narrowest $widest $limit]}]

  set crowded {}
  foreach inst [expr {$placed ? $cells : {}}] {
    set box [$inst getBBox]
    set x [centre_x $box]
    set y [centre_y $box]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        lappend crowded [$inst getName]
        break
      }
    }
  }
  if {!$placed} {
    not_judged tiles/plain_channels
  } else {
    report_item tiles/plain_channels [expr {![llength $crowded]}] \
      [expr {[llength $crowded] ? "[llength $crowded] cells in channels: [some $crowded 3]" : "no cell in a channel between tiles"}]
  }
}

# tile: PEs in their grid of regions
if {[dict exists $target pe_grid] && !$placed} {
  not_judged pe_regions
} elseif {[dict exists $target pe_grid]} {
  lassign [dict get $target pe_grid] rows columns
  lassign [dict get $target pe_region] region_width region_height
  set boxes {}
  foreach inst $cells {
    if {[regexp {g_col[^0-9]*(\d+)[^0-9]*g_row[^0-9]*(\d+)[^0-9]*u_pe} [$inst getName] -> column row]} {
      set box [$inst getBBox]
      set key "$row $column"
      if {[dict exists $boxes $key]} {
        lassign [dict get $boxes $key] x0 y0 x1 y1
        dict set boxes $key [list [expr {min($x0, [centre_x $box])}] [expr {min($y0, [centre_y $box])}] [expr {max($x1, [centre_x $box])}] [expr {max($y1, [centre_y $box])}]]
      } else {
        dict set boxes $key [list [centre_x $box] [centre_y $box] [centre_x $box] [centre_y $box]]
      }
    }
  }
  set faults {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {![dict exists $boxes "$row $column"]} {
        lappend faults "PE ($row, $column) has no cells"
        continue
      }
      lassign [dict get $boxes "$row $column"] x0 y0 x1 y1
      set spread_x [um [expr {$x1 - $x0}]]
      set spread_y [um [expr {$y1 - $y0}]]
      if {$spread_x > $region_allowance * $region_width || $spread_y > $region_allowance * $region_height} {
        lappend faults [format "PE (%d, %d) spreads %.1f x %.1f um" $row $column $spread_x $spread_y]
      }
      if {$column > 0 && [dict exists $boxes "$row [expr {$column - 1}]"]} {
        lassign [dict get $boxes "$row [expr {$column - 1}]"] wx0 wy0 wx1 wy1
        if {$wx0 + $wx1 >= $x0 + $x1} { lappend faults "PE ($row, $column) not east of its west neighbor" }
      }
      if {$row > 0 && [dict exists $boxes "[expr {$row - 1}] $column"]} {
        lassign [dict get $boxes "[expr {$row - 1}] $column"] nx0 ny0 nx1 ny1
        if {$ny0 + $ny1 <= $y0 + $y1} { lappend faults "PE ($row, $column) not south of its north neighbor" }
      }
    }
  }
  report_item pe_regions [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] faults: [some $faults]" : [format "%d x %d PEs in order, each within %.0f x %.0f um" $rows $columns [expr {$region_allowance * $region_width}] [expr {$region_allowance * $region_height}]]}]
}

# scan: every flop but the reset synchronizers on one chain of one clock
if {!$placed} {
  foreach name {scan/flops scan/enable scan/chains} {
    not_judged $name
  }
  finish
}
set scan_enable_faults {}
set plain_flops {}
set flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[is_scan_flop $master]} {
    lappend flops $inst
  } elseif {[is_flop $master] && ![regexp {u_(core|ring|port|unit|tile)_reset\W} [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
  if {[is_scan_flop $master] || [string match ICG* [$master getName]]} {
    set net [input_net $inst SE]
    if {$net eq "NULL" || [root_port $net] ne "scan_enable"} {
      lappend scan_enable_faults [$inst getName]
    }
  }
}
report_item scan/flops [expr {![llength $plain_flops] && [llength $flops]}] \
  [expr {[llength $plain_flops] ? "[llength $plain_flops] flops without scan: [some $plain_flops 3]" : "[llength $flops] scan flops, and no other flop but the reset synchronizers'"}]
report_item scan/enable [expr {![llength $scan_enable_faults]}] \
  [expr {[llength $scan_enable_faults] ? "[llength $scan_enable_faults] scan flops or clock gates whose SE is not scan_enable: [some $scan_enable_faults 3]" : "every SE pin is on scan_enable"}]

# The elements that continue a chain from a net, through repeaters.
proc chain_loads {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 64} {
    return $found
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend found [list port [$port getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      continue
    }
    if {[is_scan_flop $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $inst $pin]
    } elseif {[is_repeater $master]} {
      lappend found {*}[chain_loads [output_net $inst] [expr {$depth + 1}]]
    }
  }
  return $found
}

set chain_count [dict get $target chains]
set on_chain {}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend chain_faults "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set blocks {}
  set last ""
  set ended ""
  while {$ended eq ""} {
    set next [chain_loads $net 0]
    if {[llength $next] != 1} {
      set ended [expr {[llength $next] ? "branches after [expr {$last eq {} ? {scan_in} : $last}]" : "stops after [expr {$last eq {} ? {scan_in} : $last}]"}]
      break
    }
    lassign [lindex $next 0] kind object pin
    switch $kind {
      port {
        set ended $object
      }
      flop {
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
          set ended "meets $name twice"
          break
        }
        dict set on_chain $name $chain
        incr length
        dict set domains [root_port [input_net $object CLK]] 1
        set last $name
        set net [output_net $object]
      }
      block {
        set name [$object getName]
        lappend blocks $name
        dict set domains [root_port [input_net $object core_clk]] 1
        set last "$name/$pin"
        set output [$object findITerm [string map {scan_in scan_out} $pin]]
        if {$output eq "NULL"} {
          set ended "enters $name at $pin and finds no way out"
          break
        }
        set net [$output getNet]
      }
    }
  }
  dict set lengths $chain $length
  if {$ended ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain [expr {[string match scan_out* $ended] ? "ends at $ended" : $ended}]"
  }
  if {$length == 0 && ![llength $blocks]} {
    lappend chain_faults "chain $chain holds no flop"
  } elseif {[dict size $domains] != 1} {
    lappend chain_faults "chain $chain mixes clocks [some [dict keys $domains]]"
  }
  if {[regexp {meta} $last]} {
    lappend chain_faults "chain $chain ends on a synchronizer's first stage, $last"
  }
  if {$level eq "khaki_mma"} {
    set row [expr {$chain / 2}]
    set planned [expr {$chain < 8 ? [list u_tile_${row}_0 u_tile_${row}_1 u_tile_${row}_2 u_tile_${row}_3] : {}}]
    if {$blocks ne $planned} {
      lappend chain_faults "chain $chain passes tiles {$blocks}, planned {$planned}"
    }
    set clock [lindex [dict keys $domains] 0]
    if {$chain >= 8 && $clock ne [expr {$chain == 12 ? "ring_clk" : "core_clk"}]} {
      lappend chain_faults "chain $chain is on $clock"
    }
  }
}
set unchained {}
foreach inst $flops {
  if {![dict exists $on_chain [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained]} {
  lappend chain_faults "[llength $unchained] scan flops on no chain: [some $unchained 3]"
}
report_item scan/chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [some $chain_faults] : "$chain_count chains, [dict size $on_chain] flops ([join [dict values $lengths] { }])"}]

finish
