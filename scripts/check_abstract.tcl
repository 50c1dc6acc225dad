# Hand-off abstract of one level, held against its netlist, routed DEF and Liberty views
#
#   tclsh scripts/check_abstract.tcl LEVEL LEF DEF NETLIST LIBERTY...
#
# Port timing of the Liberty views is not compared here.

# pin sides and layers by level, the first matching pattern taking a pin
set targets {
  mma_tile {
    obstructed {M1 M2 M3 M4 M5 M6}
    supply_layer M6
    sides {
      {act_in_*   W M4} {drain_in_*  W M4}
      {act_out_*  E M4} {drain_out_* E M4}
      {wgt_in_*   N M5}
      {wgt_out_*  S M5} {core_clk S M5} {core_rst_n S M5} {scan_* S M5}
      {bypass_*   S M5} {inject_* S M5}
    }
  }
  khaki_mma {
    obstructed {M1 M2 M3 M4 M5 M6 M7}
    supply_layer M9
    sides {
      {{scan_in\[[0-7]\]} W M4} {{scan_out\[[0-7]\]} E M4}
      {{scan_in\[12\]} N M5} {{scan_out\[12\]} N M5} {ring_* N M5}
      {cmd_* S M5} {load_* S M5} {unload_* S M5} {irq_* S M5}
      {core_clk S M5} {core_rst_n S M5} {scan_* S M5}
    }
  }
}

set failures 0

proc report_item {name ok text} {
  puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "ABSTRACT FAIL $::level: $::failures items"
    exit 1
  }
  puts "ABSTRACT PASS $::level"
  exit 0
}

# A few names of each non-empty list, for a failure line
proc some {args} {
  set parts {}
  foreach {label names} $args {
    if {![llength $names]} {
      continue
    }
    set shown [lrange [lsort -dictionary $names] 0 4]
    if {[llength $names] > 5} {
      lappend shown "and [expr {[llength $names] - 5}] more"
    }
    lappend parts "$label[join $shown {, }]"
  }
  return [join $parts "; "]
}

lassign $argv level lef_file def_file netlist_file
set lib_files [lrange $argv 4 end]
if {![dict exists $targets $level]} {
  report_item inputs 0 "no targets for level '$level'"
  finish
}
set target [dict get $targets $level]

# inputs
set missing {}
foreach path [concat [list $lef_file $def_file $netlist_file] $lib_files] {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    lappend missing [expr {$path eq "" ? "(none given)" : $path}]
  }
}
if {![llength $lib_files]} {
  lappend missing "(no Liberty given)"
}
report_item inputs [expr {![llength $missing]}] \
  [expr {[llength $missing] ? "missing or empty: [join $missing {, }]" : "[expr {3 + [llength $lib_files]}] files"}]
if {[llength $missing]} {
  finish
}

# LEF: size, pins with their shapes and antenna areas, obstructions
set file [open $lef_file]
set lef_text [read $file]
close $file
set macro_start [string first "\nMACRO $level\n" $lef_text]
set macro_end [string first "\nEND $level\n" $lef_text]
set macro_text [string range $lef_text $macro_start $macro_end]
if {$macro_start < 0 || $macro_end < $macro_start} {
  report_item lef 0 "no MACRO $level in $lef_file"
  finish
}
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $macro_text -> lef_width lef_height]} {
  report_item lef 0 "no SIZE in $lef_file"
  finish
}
set pins [dict create]
set shapes [dict create]
set antenna [dict create]
set obstructions [dict create]
set section ""
foreach line [split $macro_text "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> section]} {
    dict set pins $section {direction "" use SIGNAL}
    dict set shapes $section {}
    dict set antenna $section {}
    continue
  }
  if {[regexp {^\s*OBS\M} $line]} {
    set section OBS
    continue
  }
  if {$section eq ""} {
    continue
  }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    continue
  }
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$section eq "OBS"} {
      dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    } else {
      dict lappend shapes $section [list $layer $x0 $y0 $x1 $y1]
    }
    continue
  }
  if {$section eq "OBS"} {
    continue
  }
  if {[regexp {^\s*DIRECTION\s+(\S+)} $line -> value]} {
    dict set pins $section direction $value
  } elseif {[regexp {^\s*USE\s+(\S+)} $line -> value]} {
    dict set pins $section use $value
  } elseif {[regexp {^\s*(ANTENNA(?:GATE|DIFF)AREA)\s+(\S+)} $line -> kind value]} {
    dict lappend antenna $section $kind $value
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $section} {
    set section ""
  }
}
set signal_pins {}
set supply_pins {}
dict for {name pin} $pins {
  if {[dict get $pin use] in {POWER GROUND}} {
    lappend supply_pins $name
  } else {
    lappend signal_pins $name
  }
}

# DEF: die and tracks
set file [open $def_file]
set units 0
set die {}
set tracks [dict create]
while {[gets $file line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  }
  if {[regexp {^TRACKS ([XY]) (\S+) DO (\d+) STEP (\S+) LAYER (\S+)} $line -> axis start count step layer]} {
    dict lappend tracks $layer/$axis [list $start $step]
  }
  if {[regexp {^(COMPONENTS|PINS|NETS) } $line]} {
    break
  }
}
close $file
if {!$units || [llength $die] != 4} {
  report_item def 0 "no units or die area in $def_file"
  finish
}
lassign [lmap value $die {expr {double($value) / $units}}] die_x0 die_y0 die_x1 die_y1
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
report_item size [expr {abs($lef_width - $die_width) < 0.0005 && abs($lef_height - $die_height) < 0.0005 \
  && $die_x0 == 0 && $die_y0 == 0}] \
  [format "LEF %s x %s um, DEF die %.3f x %.3f um from (%.3f, %.3f)" $lef_width $lef_height \
    $die_width $die_height $die_x0 $die_y0]

# netlist ports, one bit a name
set file [open $netlist_file]
set ports [dict create]
set in_module 0
while {[gets $file line] >= 0} {
  if {[regexp "^\\s*module\\s+$level\\M" $line]} {
    set in_module 1
    continue
  }
  if {!$in_module} {
    continue
  }
  if {[regexp {^\s*(endmodule|wire|[A-Za-z_]\w*\s+[A-Za-z_\\])} $line] \
      && ![regexp {^\s*(input|output|inout)\s} $line]} {
    break
  }
  if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> kind -> msb lsb name]} {
    continue
  }
  set direction [string toupper $kind]
  if {$msb eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
close $file
if {![dict size $ports]} {
  report_item netlist 0 "no ports of module $level in $netlist_file"
  finish
}

# ports against pins
set absent {}
set turned {}
set compared 0
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend absent $name
    continue
  }
  incr compared
  if {[dict get $pins $name direction] ne $direction} {
    lappend turned "$name ($direction, LEF [dict get $pins $name direction])"
  }
}
set extra {}
foreach name $signal_pins {
  if {![dict exists $ports $name]} {
    lappend extra $name
  }
}
report_item ports [expr {![llength $absent] && ![llength $extra]}] \
  [expr {[llength $absent] || [llength $extra] ? [some "not in the LEF: " $absent "not in the netlist: " $extra] \
    : "[dict size $ports] netlist ports are LEF pins"}]
report_item directions [expr {![llength $turned]}] \
  [expr {[llength $turned] ? [some "" $turned] : "$compared agree"}]

# Sides, layers and tracks. A pin must touch its edge with every shape on the
# stated layer, centred on one of that layer's tracks across the edge.
proc on_track {tracks layer axis centre} {
  if {![dict exists $tracks $layer/$axis]} {
    return 0
  }
  foreach pattern [dict get $tracks $layer/$axis] {
    lassign $pattern start step
    set offset [expr {($centre * $::units - $start) / double($step)}]
    if {abs($offset - round($offset)) < 1e-6 && $offset >= 0} {
      return 1
    }
  }
  return 0
}

set unplaced {}
set misplaced {}
foreach name $signal_pins {
  set stated ""
  foreach rule [dict get $target sides] {
    lassign $rule pattern side layer
    if {[string match $pattern $name]} {
      set stated [list $side $layer]
      break
    }
  }
  if {$stated eq ""} {
    lappend unplaced $name
    continue
  }
  lassign $stated side layer
  set pin_shapes [dict get $shapes $name]
  set good [llength $pin_shapes]
  foreach shape $pin_shapes {
    lassign $shape shape_layer x0 y0 x1 y1
    switch $side {
      W {set touches [expr {$x0 <= $die_x0}]; set axis Y; set centre [expr {($y0 + $y1) / 2.0}]}
      E {set touches [expr {$x1 >= $die_x1}]; set axis Y; set centre [expr {($y0 + $y1) / 2.0}]}
      S {set touches [expr {$y0 <= $die_y0}]; set axis X; set centre [expr {($x0 + $x1) / 2.0}]}
      N {set touches [expr {$y1 >= $die_y1}]; set axis X; set centre [expr {($x0 + $x1) / 2.0}]}
    }
    if {$shape_layer ne $layer || !$touches || ![on_track $tracks $layer $axis $centre]} {
      set good 0
    }
  }
  if {!$good} {
    lappend misplaced "$name (stated $side $layer)"
  }
}
report_item sides [expr {![llength $unplaced] && ![llength $misplaced]}] \
  [expr {[llength $unplaced] || [llength $misplaced] \
    ? [some "no stated side: " $unplaced "off its edge, layer or track: " $misplaced] \
    : "[llength $signal_pins] signal pins on their edges, layers and tracks"}]

# supplies
set supply_layer [dict get $target supply_layer]
set uses [lsort [lmap name $supply_pins {dict get $pins $name use}]]
set off_layer {}
foreach name $supply_pins {
  set layers [lsort -unique [lmap shape [dict get $shapes $name] {lindex $shape 0}]]
  if {$layers ne [list $supply_layer]} {
    lappend off_layer $name
  }
}
report_item supplies [expr {$uses eq {GROUND POWER} && ![llength $off_layer]}] \
  "[llength $supply_pins] supply pins ([join $supply_pins {, }]) on $supply_layer[expr {[llength $off_layer] ? ", off it: [join $off_layer {, }]" : ""}]"

# antenna areas: a gate area on each input, a diffusion area on each output
set bare {}
foreach name $signal_pins {
  set kinds [dict keys [dict get $antenna $name]]
  switch [dict get $pins $name direction] {
    INPUT   {set needed ANTENNAGATEAREA}
    OUTPUT  {set needed ANTENNADIFFAREA}
    default {set needed {}}
  }
  if {![llength $kinds] || ($needed ne "" && $needed ni $kinds)} {
    lappend bare $name
  }
}
report_item antenna [expr {![llength $bare]}] \
  [expr {[llength $bare] ? [some "without antenna areas: " $bare] : "[llength $signal_pins] signal pins carry them"}]

# obstructions over the die on each routing layer of the level
set open_layers {}
foreach layer [dict get $target obstructed] {
  set covered 0
  if {[dict exists $obstructions $layer]} {
    foreach box [dict get $obstructions $layer] {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $die_x0 && $y0 <= $die_y0 && $x1 >= $die_x1 && $y1 >= $die_y1} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    lappend open_layers $layer
  }
}
report_item obstruction [expr {![llength $open_layers]}] \
  [expr {[llength $open_layers] ? "die not covered on [join $open_layers {, }]" \
    : "die covered on [join [dict get $target obstructed] {, }]"}]

# Liberty pins against the LEF's
foreach lib_file $lib_files {
  set file [open $lib_file]
  set lib_text [read $file]
  close $file
  set name [file tail $lib_file]
  if {![regexp "\n\\s*cell\\s*\\(\\s*\"?$level\"?\\s*\\)" $lib_text]} {
    report_item liberty 0 "$name: no cell $level"
    continue
  }
  set lib_pins [dict create]
  foreach {-> pin direction} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)} $lib_text] {
    dict set lib_pins $pin [string toupper $direction]
  }
  set lib_supplies [lsort [lmap {-> pin} [regexp -all -inline {\n\s*pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)} $lib_text] {set pin}]]
  set differ {}
  foreach pin $signal_pins {
    if {![dict exists $lib_pins $pin]} {
      lappend differ "$pin (not in the Liberty)"
    } elseif {[dict get $lib_pins $pin] ne [dict get $pins $pin direction]} {
      lappend differ "$pin ([dict get $lib_pins $pin], LEF [dict get $pins $pin direction])"
    }
  }
  foreach pin [dict keys $lib_pins] {
    if {$pin ni $signal_pins} {
      lappend differ "$pin (not in the LEF)"
    }
  }
  if {$lib_supplies ne [lsort $supply_pins]} {
    lappend differ "supplies [join $lib_supplies {, }] against the LEF's [join [lsort $supply_pins] {, }]"
  }
  report_item liberty [expr {![llength $differ]}] \
    [expr {[llength $differ] ? "$name: [some "" $differ]" : "$name: [dict size $lib_pins] pins and supplies equal the LEF's"}]
}

finish
