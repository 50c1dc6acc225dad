# Wires over the tile grid and long top nets on the final layout
#
#   openroad -no_init -threads 4 -no_splash -exit scripts/check_crossings.tcl
#
# Environment: CROSSINGS_DEF and CROSSINGS_SPEF (the layout and the SS
# extraction that sign-off reads, by default those of its khaki_mma run),
# CROSSINGS_SPEF_FF (the FF extraction beside it), TOP_SDC and TILE_VIEWS.

set failures 0

proc report_item {name ok text} {
  puts [format "%-4s %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "CROSSINGS FAIL: $::failures items"
    exit 1
  }
  puts "CROSSINGS PASS"
  exit 0
}

proc stop {name text} {
  report_item $name 0 $text
  finish
}

# A check that stops on an error fails.
if {![info exists crossings_running]} {
  set crossings_running 1
  if {[catch {source [info script]} message]} {
    stop error $message
  }
  finish
}

# Limits
# A span's far-end slew at SS is held to the 320 ps limit less 10%.
set slew_target 288.0
# Nets at least this long are listed whether or not they cross the grid.
set long_net 250.0
# The plan puts each span buffer against the keep-out. Legalization moves a
# cell by a few rows and sites, so a buffer may stand up to 2 um beyond it.
set edge_distance 2.0
# Each buffer may stand up to edge_distance beyond the keep-out (4 um both
# ends), the two pins lie anywhere in their cells' rows (0.54 um) and the
# router jogs to an M7 track at each end. Horizontally the two buffers of a
# span share a line, and legalization in a bundle on a 1 um pitch moves each
# by at most two buffer widths (2 x 1.62 um for a BUFx24). That is about
# 4 + 0.5 + 2 x 3.2 um, taken as 12 um over the shortest span.
set jog_allowance 12.0
# Largest coupled glitch, as a share of the supply, on a net that ends on an
# asynchronous set or reset pin or on a clock pin. A slow ramp on the inputs
# of the kit's DFFASRHQNx1 flips it at 0.43 to 0.51 of the supply at SS and
# FF, so the smallest margin from a quiet input is 0.49 of the supply (CLK
# rising at FF). Half of it is kept for a glitch, the rest for supply noise
# and the error of the estimate.
set glitch_bound 0.24
# Tie cells have no delay table. Their holding resistance at SS, in kohm, is
# read from the kit's transistor netlist at 1 uA of load and rounded up.
set holding {TIEHIx1_* 5.7 TIELOx1_* 3.8}

# Inputs
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set def_file [env_or CROSSINGS_DEF build/signoff/khaki_mma/layout/final.def]
set spef_file [env_or CROSSINGS_SPEF build/signoff/khaki_mma/parasitics/SS.spef]
set spef_fast [env_or CROSSINGS_SPEF_FF [file dirname $spef_file]/FF.spef]
source [file dirname [info script]]/../flow/top/settings.tcl
foreach file [list $def_file $spef_file $spef_fast $sdc_file $tile_lef [dict get $tile_lib ss] [dict get $tile_lib ff]] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop inputs "$file is missing or empty"
  }
}
puts "layout $def_file"
puts "extraction $spef_file, fast corner $spef_fast"

# Libraries, SS for the spans and FF for the aggressors of a glitch
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat [dict get $liberty $corner] $sram_libs [list [dict get $tile_lib $corner]]] {
    read_liberty -corner $corner $lib
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $tile_lef]] {
  read_lef $lef
}
if {[catch {read_def $def_file} message]} {
  stop inputs "the layout cannot be read: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Grid box
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mma_tile"} {
    set box [$inst getBBox]
    dict set tile_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $tile_boxes] != $grid_rows * $grid_columns} {
  stop grid "[dict size $tile_boxes] tiles placed, [expr {$grid_rows * $grid_columns}] expected"
}
lassign [lindex [dict values $tile_boxes] 0] x0 y0 x1 y1
foreach box [dict values $tile_boxes] {
  lassign $box left bottom right top
  set x0 [expr {min($x0, $left)}]
  set y0 [expr {min($y0, $bottom)}]
  set x1 [expr {max($x1, $right)}]
  set y1 [expr {max($y1, $top)}]
}
set keep_out [expr {round($tile_halo * $dbu)}]
set height [expr {($y1 - $y0 + 2 * $keep_out) / double($dbu)}]
set width [expr {($x1 - $x0 + 2 * $keep_out) / double($dbu)}]
puts [format "grid (%.3f %.3f) to (%.3f %.3f) um, keep-out %.1f um, shortest span %.1f um north-south and %.1f um east-west" \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
  $tile_halo $height $width]

# Side of the grid beyond which a point lies. A point in a corner strip is
# beyond no single edge, so a net along one strip never counts as crossing.
proc point_side {x y} {
  global x0 y0 x1 y1
  set across [expr {$x >= $x0 && $x <= $x1}]
  set along [expr {$y >= $y0 && $y <= $y1}]
  if {$across && $y < $y0} {
    return south
  }
  if {$across && $y > $y1} {
    return north
  }
  if {$along && $x < $x0} {
    return west
  }
  if {$along && $x > $x1} {
    return east
  }
  if {$across && $along} {
    return over
  }
  return corner
}

# A tile pin counts on the side of the grid that its tile edge faces, and as
# over the grid where that edge faces a channel.
proc tile_pin_side {iterm} {
  global x0 y0 x1 y1 tile_boxes
  lassign [dict get $tile_boxes [[$iterm getInst] getName]] left bottom right top
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [expr {$y - $bottom}] south [expr {$top - $y}] north [expr {$x - $left}] west [expr {$right - $x}] east]
  set edge [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
  set faces [dict create south [expr {$bottom == $y0}] north [expr {$top == $y1}] west [expr {$left == $x0}] east [expr {$right == $x1}]]
  return [expr {[dict get $faces $edge] ? $edge : "over"}]
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

# Routed length, and whether the wire runs over the grid from one edge
# beyond the opposite one
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_extent {net} {
  global x0 y0 x1 y1 path_iterator path path_shape
  set wire [$net getWire]
  set length 0
  set reach {}
  if {$wire eq "NULL"} {
    return [list 0 {}]
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set left [$shape xMin]
      set bottom [$shape yMin]
      set right [$shape xMax]
      set top [$shape yMax]
      set dx [expr {$right - $left}]
      set dy [expr {$top - $bottom}]
      incr length [expr {max($dx, $dy) - min($dx, $dy)}]
      if {$right > $x0 && $left < $x1} {
        if {$bottom < $y0 && $top > $y0} {
          dict set reach south 1
        }
        if {$bottom < $y1 && $top > $y1} {
          dict set reach north 1
        }
      }
      if {$top > $y0 && $bottom < $y1} {
        if {$left < $x0 && $right > $x0} {
          dict set reach west 1
        }
        if {$left < $x1 && $right > $x1} {
          dict set reach east 1
        }
      }
    }
  }
  return [list $length [dict keys $reach]]
}

# Nets to judge
set listed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set sides {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "mma_tile"} {
      dict set sides [tile_pin_side $iterm] 1
    } else {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      dict set sides [point_side $x $y] 1
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      dict set sides [point_side $x $y] 1
    }
  }
  lassign [wire_extent $net] length reach
  set direction ""
  if {([dict exists $sides north] && [dict exists $sides south]) || ("north" in $reach && "south" in $reach)} {
    set direction north-south
  } elseif {([dict exists $sides west] && [dict exists $sides east]) || ("west" in $reach && "east" in $reach)} {
    set direction east-west
  }
  if {$direction ne "" || [microns $length] > $long_net} {
    dict set listed [$net getName] [list $direction [microns $length]]
  }
}
set crossings [llength [lsearch -all -index 0 -not -exact [dict values $listed] ""]]
if {$crossings == 0} {
  stop nets "no net crosses the grid, which the floorplan rules out"
}
puts "$crossings nets cross the grid and [expr {[dict size $listed] - $crossings}] more run over $long_net um"

# Liberty at SS: clock pins, asynchronous set and reset pins and the drive of
# each cell in the layout
set liberty_files [concat [dict get $liberty ss] $sram_libs [list [dict get $tile_lib ss]]]
set liberty_text {}
proc liberty_cell {cell files} {
  global liberty_text
  foreach file $files {
    if {![dict exists $liberty_text $file]} {
      set channel [open $file rb]
      if {[string match *.gz $file]} {
        zlib push gunzip $channel
      }
      dict set liberty_text $file [read $channel]
      close $channel
    }
    set text [dict get $liberty_text $file]
    set pattern [string map [list NAME [string map {[ \\[ ] \\]} $cell]] {\n\s*cell\s*\(\s*"?NAME"?\s*\)}]
    if {![regexp -indices $pattern $text start]} {
      continue
    }
    set end [string length $text]
    if {[regexp -indices -start [lindex $start 1] {\n\s*cell\s*\(} $text next]} {
      set end [lindex $next 0]
    }
    return [list $file [string range $text [lindex $start 0] $end]]
  }
  return {}
}

# pin name -> its text up to the next pin
proc liberty_pins {text} {
  set pins {}
  set marks [regexp -all -inline -indices {\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $text]
  set count [expr {[llength $marks] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $marks [expr {2 * $i}]] first
    lassign [lindex $marks [expr {2 * $i + 1}]] name_first name_last
    set last [expr {$i + 1 < $count ? [lindex $marks [expr {2 * $i + 2}] 0] : [string length $text]}]
    dict set pins [string range $text $name_first $name_last] [string range $text $first $last]
  }
  return $pins
}

# Output resistance in kohm: the slope of the delay table over its two
# largest loads at the smallest input slew, the larger of rise and fall
proc table_resistance {file pin_text} {
  global liberty_text
  set worst ""
  foreach kind {cell_rise cell_fall} {
    set pattern [string map [list KIND $kind] {KIND\s*\((\w+)\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);\s*values\s*\(([^)]*)\)}]
    if {![regexp $pattern $pin_text -> template index_1 index_2 values]} {
      continue
    }
    set pattern [string map [list NAME $template] {lu_table_template\s*\(\s*NAME\s*\)\s*\{([^\}]*)\}}]
    set variables ""
    regexp $pattern [dict get $liberty_text $file] -> variables
    set rows [regexp -all -inline {"[^"]*"} $values]
    if {[string match "*variable_2 : total_output_net_capacitance*" $variables]} {
      set loads [split $index_2 ,]
      set delays [split [string trim [lindex $rows 0] \"] ,]
    } else {
      set loads [split $index_1 ,]
      set delays [lmap row $rows {lindex [split [string trim $row \"] ,] 0}]
    }
    set n [llength $loads]
    if {$n < 2 || [llength $delays] != $n} {
      continue
    }
    set slope [expr {([lindex $delays end] - [lindex $delays end-1]) / ([lindex $loads end] - [lindex $loads end-1])}]
    if {$worst eq "" || $slope > $worst} {
      set worst $slope
    }
  }
  return $worst
}

set cell_facts {}
proc cell_fact {master {files ""}} {
  global cell_facts liberty_files
  if {[dict exists $cell_facts $master]} {
    return [dict get $cell_facts $master]
  }
  set found [liberty_cell $master [expr {$files eq "" ? $liberty_files : $files}]]
  if {![llength $found]} {
    return {}
  }
  lassign $found file text
  set asynchronous {}
  foreach kind {clear preset} {
    foreach {-> expression} [regexp -all -inline [string map [list KIND $kind] {\mKIND\s*:\s*"([^"]*)"}] $text] {
      lappend asynchronous {*}[regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression]
    }
  }
  set clocks {}
  set drives {}
  dict for {pin pin_text} [liberty_pins $text] {
    if {[regexp {\mclock\s*:\s*true} $pin_text]} {
      lappend clocks $pin
    }
    if {[regexp {direction\s*:\s*output} $pin_text]} {
      dict set drives $pin [table_resistance $file $pin_text]
    }
  }
  set facts [dict create asynchronous [lsort -unique $asynchronous] clocks $clocks drives $drives]
  dict set cell_facts $master $facts
  return $facts
}

# Nets at asynchronous set and reset pins, of any length
set sequential_files [lsearch -all -inline $liberty_files *SEQ*]
set reset_nets {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set facts [cell_fact $master $sequential_files]
  if {[llength $facts] && [llength [dict get $facts asynchronous]]} {
    dict set reset_masters $master [dict get $facts asynchronous]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists reset_masters] || ![dict exists $reset_masters $master]} {
    continue
  }
  foreach pin [dict get $reset_masters $master] {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set reset_nets [[$iterm getNet] getName] 1
    }
  }
}
puts "[dict size $reset_nets] nets end on asynchronous set or reset pins"

# Terminals of each net to judge: driver and loads, with cell and place
proc terminals {net} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] getName] eq "mma_tile" ? [$iterm getBBox] : [$inst getBBox]}]
    set entry [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      lappend drivers $entry
    } elseif {[$iterm isInputSignal]} {
      lappend loads $entry
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    set entry [list [$bterm getName] port $x $y "" ""]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $entry
    } else {
      lappend loads $entry
    }
  }
  return [list $drivers $loads]
}

# Extraction of the nets to judge: ground and coupling capacitance in fF,
# resistance in ohm, and the coupled nets. Every line of their sections must
# parse.
proc plain {name} {
  string map {\\ {}} $name
}

proc read_extraction {file wanted} {
  set channel [open $file r]
  set names {}
  set found {}
  set units {}
  set current ""
  set bad {}
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set key [lindex [regexp -all -inline {\S+} $line] 1]
      set name [plain [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
      set current [expr {[dict exists $wanted $name] ? $name : ""}]
      if {$current ne ""} {
        set own $key
        set ground 0.0
        set coupled {}
        set resistance 0.0
        set section ""
        set pins {}
      }
      continue
    }
    if {$current eq ""} {
      if {[regexp {^\*([CR])_UNIT\s+(\S+)\s+(\S+)} $line -> kind scale unit]} {
        dict set units $kind [expr {$scale * [dict get {PF 1000.0 FF 1.0 OHM 1.0 KOHM 1000.0} [string toupper $unit]]}]
      } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
        dict set names *$index $name
      }
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -glob -- [string trim $line] {
      "" {}
      {\*CONN} - {\*CAP} - {\*RES} {
        set section $line
      }
      {\*[PIN] *} {
        dict set pins [lindex $fields 1] 1
      }
      {\*END} {
        if {[dict size $units] != 2} {
          lappend bad "$current: no C_UNIT or R_UNIT before it"
        } else {
          dict set found $current [dict create ground [expr {$ground * [dict get $units C]}] \
            coupled [lmap value $coupled {expr {[string is double $value] ? $value * [dict get $units C] : $value}}] \
            resistance [expr {$resistance * [dict get $units R]}]]
        }
        set current ""
      }
      default {
        if {$section eq "*CAP" && [llength $fields] == 3 && [string is double [lindex $fields 2]]} {
          set ground [expr {$ground + [lindex $fields 2]}]
        } elseif {$section eq "*CAP" && [llength $fields] == 4 && [string is double [lindex $fields 3]]} {
          lassign $fields -> first second value
          set other [expr {[string first $own: $first] == 0 || [dict exists $pins $first] ? $second : $first}]
          lappend coupled $other $value
        } elseif {$section eq "*RES" && [llength $fields] == 4 && [string is double [lindex $fields 3]]} {
          set resistance [expr {$resistance + [lindex $fields 3]}]
        } else {
          lappend bad "$current: $line"
        }
      }
    }
  }
  close $channel
  if {![dict size $names]} {
    lappend bad "no name map"
  }
  return [list $found $names $bad]
}

set wanted [dict merge $listed $reset_nets]
set wanted_plain {}
foreach name [dict keys $wanted] {
  dict set wanted_plain [plain $name] $name
}
if {[catch {read_extraction $spef_file $wanted_plain} result]} {
  stop extraction "$spef_file cannot be read: $result"
}
lassign $result extraction spef_names unparsed
foreach line [lrange $unparsed 0 9] {
  report_item extraction 0 "unparsed: $line"
}
if {[llength $unparsed] > 10} {
  report_item extraction 0 "[expr {[llength $unparsed] - 10}] more unparsed lines"
}
foreach name [dict keys $wanted_plain] {
  if {![dict exists $extraction $name]} {
    report_item extraction 0 "$name has no section in $spef_file"
  }
}
puts "extraction: [dict size $extraction] of [dict size $wanted_plain] nets read"

# Timing at SS and FF, with the SDC of the layout's own mode, so that
# scan_enable is timed too
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) flow
set ::env(SIGNOFF_CORNER) SS
if {[catch {read_sdc $sdc_file} message]} {
  stop timing "the SDC cannot be read: $message"
}
if {[catch {read_spef -corner ss $spef_file} message] || [catch {read_spef -corner ff $spef_fast} message]} {
  stop timing "the extraction cannot be read: $message"
}

proc net_pins {name} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set net [get_nets -quiet [plain $name]]
  }
  if {$net eq ""} {
    return {}
  }
  return [get_pins -quiet -of_objects $net]
}

# Fastest slew in ps on a net, at either corner
set fastest {}
proc fastest_slew {name} {
  global fastest
  if {![dict exists $fastest $name]} {
    set slew ""
    foreach pin [net_pins $name] {
      set value [get_property $pin slew_min]
      if {$value ne "" && $value > 0 && ($slew eq "" || $value < $slew)} {
        set slew $value
      }
    }
    dict set fastest $name $slew
  }
  return [dict get $fastest $name]
}

# Net that a coupled node of the extraction belongs to: a net, a pin of an
# instance or a port
proc coupled_net {node} {
  global spef_names block
  regexp {^(.*?)(?::([^:]*))?$} $node -> key pin
  set spef_name [expr {[dict exists $spef_names $key] ? [dict get $spef_names $key] : $key}]
  # The layout keeps the escapes of brackets only.
  foreach name [lsort -unique [list $spef_name [regsub -all {\\([^\[\]])} $spef_name {\1}] [plain $spef_name]]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      return [$net getName]
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $pin ne ""} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [[$iterm getNet] getName]
      }
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      return [[$bterm getNet] getName]
    }
  }
  return ""
}

proc position {x y} {
  format "(%.1f, %.1f)" [microns $x] [microns $y]
}

# Distance in um from the keep-out around the grid to an instance beyond it
proc edge_gap {inst side} {
  global x0 y0 x1 y1 keep_out
  set box [$inst getBBox]
  switch $side {
    south {set gap [expr {$y0 - $keep_out - [$box yMax]}]}
    north {set gap [expr {[$box yMin] - $y1 - $keep_out}]}
    west {set gap [expr {$x0 - $keep_out - [$box xMax]}]}
    east {set gap [expr {[$box xMin] - $x1 - $keep_out}]}
    default {return ""}
  }
  return [microns $gap]
}

proc single_input_buffer {master} {
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && [regexp {^(BUF|INV|CKINV)} [$master getName]]}]
}

# A net that reaches a reset or clock pin through buffers and inverters,
# as the reset crossings do through their far edge buffer
proc reaches_sensitive {net} {
  global reset_nets
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      if {[dict exists $reset_nets [$current getName]]} {
        return 1
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        set facts [cell_fact [$master getName]]
        if {[llength $facts] && [[$iterm getMTerm] getName] in [dict get $facts clocks]} {
          return 1
        }
        if {[single_input_buffer $master]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Peak coupled glitch as a share of the supply: the smaller of the charge
# sharing bound Cc / (Cc + Cg) and Devgan's bound R Cc dV/dt, with the
# driver's resistance at SS, the whole wire's resistance and each aggressor's
# fastest ramp (its 10 to 90% slew over 0.8). An aggressor without a slew
# never switches (a tie or a constant) and adds nothing.
proc glitch {name driver_resistance} {
  global extraction
  set facts [dict get $extraction [plain $name]]
  set ground [dict get $facts ground]
  set coupling 0.0
  set rate 0.0
  foreach {node value} [dict get $facts coupled] {
    set coupling [expr {$coupling + $value}]
    set aggressor [coupled_net $node]
    if {$aggressor eq ""} {
      set rate ""
    } elseif {$rate ne "" && [fastest_slew $aggressor] ne ""} {
      set rate [expr {$rate + $value / ([fastest_slew $aggressor] / 0.8)}]
    }
  }
  set result [dict create coupling $coupling ground $ground resistance "" sharing 0.0 devgan "" peak 0.0]
  if {$coupling == 0} {
    return $result
  }
  dict set result sharing [expr {$coupling / ($coupling + $ground)}]
  dict set result peak [dict get $result sharing]
  if {$rate eq "" || $driver_resistance eq ""} {
    return $result
  }
  set resistance [expr {$driver_resistance * 1000.0 + [dict get $facts resistance]}]
  dict set result resistance $resistance
  dict set result devgan [expr {$resistance * $rate * 1e-3}]
  dict set result peak [expr {min([dict get $result sharing], [dict get $result devgan])}]
  return $result
}

# Table
set heading [format "%-22s %-11s %6s  %-58s %-58s %11s %5s %6s %6s %6s %6s" \
  net kind length driver "far load" "edge gaps" jog Cc/um Cg/um slew glitch]
puts "\n$heading"
puts "[string repeat - [string length $heading]]"
puts [format "%-22s %-11s %6s  %-58s %-58s %11s %5s %6s %6s %6s %6s" \
  "" "" um "pin cell (x, y) um" "pin cell (x, y) um" um um fF fF ps Vdd]
set items {}
set notes {}
set glitch_rows {}
foreach name [lsort -dictionary [dict keys $wanted]] {
  set net [$block findNet $name]
  if {![dict exists $extraction [plain $name]]} {
    continue
  }
  if {[dict exists $listed $name]} {
    lassign [dict get $listed $name] kind length
  } else {
    set kind ""
    set length [microns [lindex [wire_extent $net] 0]]
  }
  set label [expr {$kind ne "" ? $kind : ([dict exists $reset_nets $name] && $length <= $long_net ? "reset" : "long")}]
  lassign [terminals $net] drivers loads
  set facts [dict get $extraction [plain $name]]
  set coupling 0.0
  foreach {node value} [dict get $facts coupled] {
    set coupling [expr {$coupling + $value}]
  }
  set per_um [expr {$length > 0 ? 1.0 / $length : 0.0}]

  # far load: the load pin with the largest slew at SS
  set slew ""
  set far [lindex $loads 0]
  foreach load $loads {
    set pin [get_pins -quiet [lindex $load 0]]
    if {$pin eq "" && [lindex $load 1] eq "port"} {
      set pin [get_ports -quiet [lindex $load 0]]
    }
    set value [expr {$pin eq "" ? "" : [get_property $pin slew_max]}]
    if {$value ne "" && ($slew eq "" || $value > $slew)} {
      set slew $value
      set far $load
    }
  }

  # glitch at clock and asynchronous pins
  set sensitive [expr {[dict exists $reset_nets $name] || ([dict exists $listed $name] && [reaches_sensitive $net])}]
  foreach load $loads {
    lassign $load -> cell x y inst pin
    set cell_facts_load [expr {$cell eq "port" ? {} : [cell_fact $cell]}]
    if {[llength $cell_facts_load] && ($pin in [dict get $cell_facts_load clocks] || $pin in [dict get $cell_facts_load asynchronous])} {
      set sensitive 1
    }
  }
  set peak ""
  if {$sensitive && [llength $drivers] == 1} {
    lassign [lindex $drivers 0] -> cell x y inst pin
    if {$cell eq "port"} {
      set cell BUFx4_ASAP7_75t_R
      set pin Y
    }
    set drives [dict get [cell_fact $cell] drives]
    set resistance [expr {[dict exists $drives $pin] ? [dict get $drives $pin] : ""}]
    foreach {pattern value} $holding {
      if {$resistance eq "" && [string match $pattern $cell]} {
        set resistance $value
      }
    }
    set estimate [glitch $name $resistance]
    set peak [dict get $estimate peak]
    lappend glitch_rows [format "%-22s %-26s %7.3f %7.3f %7s %6.2f %6s %6.2f" $name $cell \
      [dict get $estimate coupling] [dict get $estimate ground] \
      [expr {[dict get $estimate resistance] eq "" ? "-" : [format %.0f [dict get $estimate resistance]]}] \
      [dict get $estimate sharing] [expr {[dict get $estimate devgan] eq "" ? "-" : [format %.2f [dict get $estimate devgan]]}] $peak]
  }

  set driver [lindex $drivers 0]
  set gaps ""
  set jog ""
  if {$kind ne ""} {
    set span [expr {$kind eq "north-south" ? $height : $width}]
    # The buffers' own distance counts where it exceeds the routed length, so
    # that a buffer moved after routing still shows.
    set reach [microns [expr {abs([lindex $driver 2] - [lindex $far 2]) + abs([lindex $driver 3] - [lindex $far 3])}]]
    set jog [expr {max($length, $reach) - $span}]
    set sides [expr {$kind eq "north-south" ? {south north} : {west east}}]
    set driver_side [point_side [lindex $driver 2] [lindex $driver 3]]
    set load_side [point_side [lindex $far 2] [lindex $far 3]]
    set driver_gap [expr {[lindex $driver 4] eq "" ? "" : [edge_gap [lindex $driver 4] $driver_side]}]
    set load_gap [expr {[lindex $far 4] eq "" ? "" : [edge_gap [lindex $far 4] $load_side]}]
    set gaps [format "%s/%s" [expr {$driver_gap eq "" ? "-" : [format %.1f $driver_gap]}] [expr {$load_gap eq "" ? "-" : [format %.1f $load_gap]}]]
  }
  puts [format "%-22s %-11s %6.1f  %-58s %-58s %11s %5s %6.3f %6.3f %6s %6s" $name $label $length \
    "[lindex $driver 0] [string map {_ASAP7_75t {}} [lindex $driver 1]] [position [lindex $driver 2] [lindex $driver 3]]" \
    "[lindex $far 0] [string map {_ASAP7_75t {}} [lindex $far 1]] [position [lindex $far 2] [lindex $far 3]]" $gaps \
    [expr {$jog eq "" ? "" : [format %.1f $jog]}] [expr {$coupling * $per_um}] [expr {[dict get $facts ground] * $per_um}] \
    [expr {$slew eq "" ? "none" : [format %.1f $slew]}] [expr {$peak eq "" ? "" : [format %.2f $peak]}]]

  # judgement
  if {$kind ne "" && [$net getSigType] eq "SIGNAL"} {
    set problems {}
    if {[llength $drivers] != 1 || [llength $loads] != 1} {
      lappend problems "[llength $drivers] drivers and [llength $loads] loads"
    } else {
      foreach end [list $driver $far] side [list $driver_side $load_side] gap [list $driver_gap $load_gap] {
        set inst [lindex $end 4]
        if {$inst eq "" || ![single_input_buffer [$inst getMaster]]} {
          lappend problems "[lindex $end 0] ([lindex $end 1]) is not a buffer"
        } elseif {$side ni $sides} {
          lappend problems "[lindex $end 0] is $side of the grid, not beyond its [join $sides { or }] edge"
        } elseif {$gap < 0 || $gap > $edge_distance} {
          lappend problems [format "%s stands %.1f um from the keep-out" [lindex $end 0] $gap]
        }
      }
      if {$driver_side eq $load_side} {
        lappend problems "both buffers are $driver_side of the grid"
      }
    }
    if {[llength $problems]} {
      lappend items [list 0 span/$name "not between two edge buffers: [join $problems {; }]"]
    }
    if {$jog > $jog_allowance} {
      lappend items [list 0 jog/$name [format "%.1f um routed, %.1f um between its ends, %.1f um over the shortest span, allowance %.1f um" $length $reach $jog $jog_allowance]]
    }
  }
  if {$kind ne ""} {
    if {$slew eq "" || $slew > $slew_target} {
      lappend items [list 0 slew/$name "[expr {$slew eq "" ? "no slew" : [format "%.1f ps" $slew]}] at [lindex $far 0], target $slew_target ps"]
    }
  }
  # The bound judges crossings and long nets, whose coupling the crossing
  # plan sets. Shorter nets at reset pins are estimated and listed, and
  # those over the bound are noted, since the plan does not route them.
  if {$peak ne "" && $peak > $glitch_bound} {
    if {[dict exists $listed $name]} {
      lappend items [list 0 glitch/$name [format "%.2f of the supply at %s, bound %.2f" $peak [lindex $far 0] $glitch_bound]]
    } else {
      lappend notes [format "%-30s %.2f of the supply at %s over %.1f um, bound %.2f, not judged" glitch/$name $peak [lindex $far 0] $length $glitch_bound]
    }
  }
  if {$sensitive && [llength $drivers] != 1} {
    lappend items [list 0 glitch/$name "[llength $drivers] drivers, no estimate"]
  }
}

# Glitch estimates
set heading [format "%-22s %-26s %7s %7s %7s %6s %6s %6s" net driver Cc Cg R sharing Devgan peak]
puts "\n$heading"
puts [string repeat - [string length $heading]]
puts [format "%-22s %-26s %7s %7s %7s %6s %6s %6s" "" "" fF fF ohm Vdd Vdd Vdd]
foreach row $glitch_rows {
  puts $row
}

# Verdict
puts ""
foreach note $notes {
  puts "NOTE $note"
}
foreach item $items {
  lassign $item ok name text
  report_item $name $ok $text
}
report_item nets 1 "$crossings crossings, [expr {[dict size $listed] - $crossings}] other nets over $long_net um, [llength $glitch_rows] nets at clock or asynchronous pins"
finish
