# Coupled glitch on every net into an asynchronous set or reset pin or a clock pin
#
#   sta -no_init -exit scripts/check_glitch.tcl
#
# Environment: GLITCH_SIGNOFF (the folder of both levels' sign-off runs, by
# default build/signoff), or each input alone: GLITCH_NETLIST_TILE,
# GLITCH_NETLIST_TOP and GLITCH_SPEF_{TILE,TOP}_{SS,FF}. TILE_VIEWS holds the
# tile's timing views for the top, GLITCH_WORK the logs of each part and
# GLITCH_LEVELS the levels to judge (both by default).

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
cd $root

# Limit
# Half the smallest trip margin of DFFASRHQNx1 (0.486 of the supply for a
# rising clock at FF), as for the crossings over the tile grid.
set glitch_limit 0.24

# Levels, corners and inputs
set levels [env_or GLITCH_LEVELS {mma_tile khaki_mma}]
set corners {SS FF}
set signoff_dir [env_or GLITCH_SIGNOFF build/signoff]
set work [env_or GLITCH_WORK build/checks/glitch]
set short {mma_tile TILE khaki_mma TOP}
proc input_file {level kind {corner ""}} {
  global signoff_dir short
  set tag [dict get $short $level]
  if {$kind eq "NETLIST"} {
    return [env_or GLITCH_NETLIST_$tag $signoff_dir/$level/layout/final.v]
  }
  return [env_or GLITCH_SPEF_${tag}_$corner $signoff_dir/$level/parasitics/$corner.spef]
}

# Each level and corner is judged in a session of its own, so that every
# slew read is that corner's. The four sessions run side by side on one
# thread each.
if {![info exists ::env(GLITCH_PART)]} {
  file mkdir $work
  set parts {}
  set running 0
  proc copy_part {channel log} {
    puts -nonewline $log [read $channel]
    if {[eof $channel]} {
      fconfigure $channel -blocking 1
      set ::status($channel) [catch {close $channel}]
      close $log
      incr ::running -1
    }
  }
  foreach level $levels {
    foreach corner $corners {
      set log $work/${level}_$corner.log
      set channel [open |[list env GLITCH_PART=$level:$corner sta -no_init -exit $script 2>@1] r]
      fconfigure $channel -blocking 0
      fileevent $channel readable [list copy_part $channel [open $log w]]
      incr running
      lappend parts [list $level $corner $log $channel]
    }
  }
  while {$running} {
    vwait running
  }
  set failing {}
  set faults 0
  foreach part $parts {
    lassign $part level corner log channel
    set exit_status $status($channel)
    set file [open $log r]
    set text [read $file]
    close $file
    puts "== $level at $corner ([file tail $log])"
    set summary ""
    foreach line [split $text \n] {
      if {[regexp {^(FAIL|FAULT|VICTIMS|WINDOWS|WORST|CHECKED|  )} $line]} {
        puts $line
      }
      if {[regexp {^FAIL +\S+ +\S+ +(\S+)} $line -> net]} {
        dict set failing "$level $net" 1
      }
      if {[regexp {^PART DONE} $line]} {
        set summary $line
      }
    }
    if {$summary eq ""} {
      puts "FAULT $level $corner: the session stopped early (exit status $exit_status), see $log"
      incr faults
    } elseif {[regexp {faults (\d+)} $summary -> count]} {
      incr faults $count
    }
    puts ""
  }
  if {[dict size $failing] || $faults} {
    puts "GLITCH FAIL [dict size $failing] nets[expr {$faults ? ", $faults faults in the inputs or models" : ""}]"
    exit 1
  }
  puts "GLITCH PASS"
  exit 0
}

# One level at one corner. An error anywhere below is a fault.
if {![info exists part_running]} {
  set part_running 1
  lassign [split $::env(GLITCH_PART) :] level corner
  set faults 0
  proc fault {text} {
    puts "FAULT $::level $::corner: $text"
    incr ::faults
  }
  proc finish {} {
    puts "PART DONE $::level $::corner faults $::faults"
    exit 0
  }
  if {[catch {source $script} message]} {
    fault "stopped: $message"
  }
  finish
}

# Inputs
set netlist [input_file $level NETLIST]
set spef_file [input_file $level SPEF $corner]
set sdc_file constraints/$level.sdc
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libraries $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x256.lib
if {$level eq "khaki_mma"} {
  lappend libraries [env_or TILE_VIEWS build/tile/views]/mma_tile_flow_[string tolower $corner].lib
}
foreach file [concat [list $netlist $spef_file $sdc_file] $libraries] {
  if {![file isfile $file] || [file size $file] == 0} {
    fault "$file is missing or empty"
  }
}
if {$faults} {
  finish
}
puts "netlist $netlist"
puts "extraction $spef_file"

# Timing session, in the flow mode so that scan_enable switches too
sta::set_thread_count 1
foreach file $libraries {
  read_liberty $file
}
read_verilog $netlist
link_design $level
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) flow
set ::env(SIGNOFF_CORNER) $corner
read_sdc $sdc_file
read_spef $spef_file

# Liberty text, for what the timing session does not give: the asynchronous
# pins, the slew thresholds and the delay tables
set liberty_text {}
set slew_scale {}
foreach file $libraries {
  set channel [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  dict set liberty_text $file $text
  if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> name]} {
    fault "$file has no library name"
    continue
  }
  # A slew in the tables spans the lower to the upper threshold, so the
  # whole ramp is the slew times the derate over that share of the supply.
  set share 0.0
  foreach edge {rise fall} {
    if {![regexp "slew_lower_threshold_pct_$edge\\s*:\\s*(\[0-9.\]+)" $text -> lower] ||
        ![regexp "slew_upper_threshold_pct_$edge\\s*:\\s*(\[0-9.\]+)" $text -> upper]} {
      fault "$file gives no slew thresholds"
      break
    }
    set share [expr {max($share, ($upper - $lower) / 100.0)}]
  }
  set derate 1.0
  regexp {slew_derate_from_library\s*:\s*([0-9.]+)} $text -> derate
  if {$share > 0} {
    dict set slew_scale $name [expr {$derate / $share}]
  }
}

proc liberty_cell {cell} {
  global liberty_text
  dict for {file text} $liberty_text {
    set pattern [string map [list NAME $cell] {\n\s*cell\s*\(\s*"?NAME"?\s*\)}]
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

# Asynchronous pins of a cell: those named in its clear and preset
set async_pins {}
proc async_pins {cell} {
  global async_pins
  if {![dict exists $async_pins $cell]} {
    set pins {}
    set found [liberty_cell $cell]
    if {[llength $found]} {
      foreach {-> expression} [regexp -all -inline {\m(?:clear|preset)\s*:\s*"([^"]*)"} [lindex $found 1]] {
        lappend pins {*}[regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression]
      }
    }
    dict set async_pins $cell [lsort -unique $pins]
  }
  return [dict get $async_pins $cell]
}

# Holding resistance in ohm of a driving cell's output: the chord
# resistance at 0.24 of the supply that ngspice reads with the kit's models,
# the weaker of the two rails over every state of the cell's inputs
# (scripts/holding_resistance writes the table). A tie cell holds its own
# rail only. A cell missing from the table has no model and fails its net.
set holding {}
set table_file [file join $root scripts holding_resistance.tsv]
if {[catch {open $table_file r} channel]} {
  fault "$table_file cannot be read"
  finish
}
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] table_corner cell low high
  if {$table_corner ne $corner} {
    continue
  }
  set values [lmap value [list $low $high] {expr {[string is double -strict $value] ? $value : [continue]}}]
  if {![llength $values]} {
    fault "$table_file: no value for $cell at $corner"
    continue
  }
  dict set holding $cell [tcl::mathfunc::max {*}$values]
}
close $channel
if {![dict size $holding]} {
  fault "$table_file has no row for $corner"
  finish
}
proc holding_resistance {cell} {
  global holding
  expr {[dict exists $holding $cell] ? [dict get $holding $cell] : ""}
}

# The ports' driver is the SDC's driving cell.
set channel [open $sdc_file r]
set sdc_text [read $channel]
close $channel
if {![regexp {set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)} $sdc_text -> port_cell port_pin]} {
  fault "$sdc_file names no driving cell for the ports"
  finish
}

# Objects by name, without escapes, as the extraction and the netlist write
# them differently
proc plain {name} {
  string map {\\ {}} $name
}
set nets {}
foreach net [get_nets -hierarchical *] {
  dict set nets [plain [get_full_name $net]] $net
}
set instances {}
set masters {}
foreach inst [get_cells -hierarchical *] {
  dict set instances [plain [get_full_name $inst]] $inst
  dict lappend masters [get_property $inst ref_name] $inst
}
# A port's net carries its name.
set ports {}
foreach port [get_ports *] {
  set name [plain [get_full_name $port]]
  if {[dict exists $nets $name]} {
    dict set ports $name $port
  }
}

# Victims: nets into a clock pin or an asynchronous set or reset pin
set victims {}
set tree_nets {}
set load_kinds {}
dict for {master members} $masters {
  set lib_cell [get_lib_cells -quiet */$master]
  if {$lib_cell eq ""} {
    continue
  }
  set lib_cell [lindex $lib_cell 0]
  set sensitive {}
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    set name [get_name $lib_pin]
    if {[get_property $lib_pin direction] ne "input"} {
      continue
    }
    if {[get_property $lib_pin is_clock]} {
      dict set sensitive $name clock
    } elseif {$name in [async_pins $master]} {
      dict set sensitive $name reset
    }
  }
  if {![dict size $sensitive]} {
    continue
  }
  set kind_of_load [expr {$master eq "mma_tile" ? "tile" : [string match fakeram* $master] ? "sram" :
    [string match ICG* $master] ? "gate" : "flop"}]
  foreach inst $members {
    foreach pin [get_pins -of_objects $inst] {
      set name [get_property $pin lib_pin_name]
      if {![dict exists $sensitive $name]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set kind [dict get $sensitive $name]
      dict set victims [plain [get_full_name $net]] $kind
      dict incr load_kinds "$kind [expr {$kind eq "clock" ? $kind_of_load : "flop"}]"
    }
  }
}

# Driver of a net: cell, pin, name and object, with the SDC's driving cell
# for a port
proc net_driver {name} {
  global nets ports port_cell port_pin
  set net [dict get $nets $name]
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [list [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin lib_pin_name] [get_full_name $pin] $pin]
    }
  }
  if {[dict exists $ports $name] && [get_property [dict get $ports $name] direction] eq "input"} {
    lappend drivers [list $port_cell $port_pin $name [dict get $ports $name]]
  }
  return $drivers
}

# Trees: a net that reaches such a pin through buffers and inverters is a
# victim of the same kind, since a glitch passes a buffer that it trips.
set front [dict keys $victims]
for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
  set next {}
  foreach name $front {
    set drivers [net_driver $name]
    if {[llength $drivers] != 1 || ![regexp {^(BUF|INV|HB)} [lindex $drivers 0 0]] || [dict exists $ports [lindex $drivers 0 2]]} {
      continue
    }
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells -of_objects [lindex $drivers 0 3]]] {
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      continue
    }
    set net [get_nets -quiet -of_objects [lindex $inputs 0]]
    if {$net eq ""} {
      continue
    }
    set input_name [plain [get_full_name $net]]
    if {![dict exists $victims $input_name]} {
      dict set victims $input_name [dict get $victims $name]
      dict incr tree_nets [dict get $victims $name]
      lappend next $input_name
    }
  }
  set front $next
}

set counts {reset 0 clock 0}
foreach kind [dict values $victims] {
  dict incr counts $kind
}
set tree_nets [dict merge {reset 0 clock 0} $tree_nets]
puts [format "VICTIMS %s %s: %d reset nets (%d of them ahead of buffers), %d clock nets (%d ahead of buffers); load pins: %s" \
  $level $corner [dict get $counts reset] [dict get $tree_nets reset] [dict get $counts clock] [dict get $tree_nets clock] \
  [join [lmap {key count} [lsort -stride 2 $load_kinds] {format "%s %s %d" {*}$key $count}] ", "]]
set expected [dict get {mma_tile {clock} khaki_mma {reset clock}} $level]
foreach kind $expected {
  if {[dict get $counts $kind] == 0} {
    fault "no $kind net found"
  }
}
if {$level eq "khaki_mma"} {
  foreach {key count} {{clock tile} 16 {clock sram} 8} {
    if {![dict exists $load_kinds $key] || [dict get $load_kinds $key] != $count} {
      fault "[expr {[dict exists $load_kinds $key] ? [dict get $load_kinds $key] : 0}] [lindex $key 1] clock pins found, $count expected"
    }
  }
}

# Extraction of the victims: capacitance to ground and to each coupled node,
# resistors, driver and loads. Every line of their sections must parse.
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
        set ::spef_key_of_current $key
        set record [dict create ground 0.0 grounded {} coupled {} inner {} resistors {} drivers {} loads {}]
        set section ""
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
    switch -glob -- [lindex $fields 0] {
      "" {}
      {\*CONN} - {\*CAP} - {\*RES} {
        set section [lindex $fields 0]
      }
      {\*I} - {\*P} {
        set direction [lindex $fields 2]
        set output [expr {([lindex $fields 0] eq "*I") == ($direction eq "O")}]
        if {$direction eq "B"} {
          lappend bad "$current: bidirectional $line"
        }
        dict lappend record [expr {$output ? "drivers" : "loads"}] [lindex $fields 1]
      }
      {\*END} {
        if {[dict size $units] != 2} {
          lappend bad "$current: no C_UNIT or R_UNIT before it"
        } else {
          set c [dict get $units C]
          set r [dict get $units R]
          dict set record ground [expr {[dict get $record ground] * $c}]
          foreach {key scale} [list grounded $c coupled $c inner $c resistors $r] {
            set scaled {}
            foreach item [dict get $record $key] {
              lappend scaled {*}[lrange $item 0 end-1] [expr {[lindex $item end] * $scale}]
            }
            dict set record $key $scaled
          }
          dict set found $current $record
        }
        set current ""
      }
      default {
        if {$section eq "*CAP" && [llength $fields] == 3 && [string is double -strict [lindex $fields 2]]} {
          dict set record ground [expr {[dict get $record ground] + [lindex $fields 2]}]
          dict lappend record grounded [lrange $fields 1 2]
        } elseif {$section eq "*CAP" && [llength $fields] == 4 && [string is double -strict [lindex $fields 3]]} {
          lassign $fields -> first second value
          if {[own_node $first $record] && [own_node $second $record]} {
            dict lappend record inner [list $first $second $value]
          } elseif {[own_node $first $record]} {
            dict lappend record coupled [list $first $second $value]
          } else {
            dict lappend record coupled [list $second $first $value]
          }
        } elseif {$section eq "*RES" && [llength $fields] == 4 && [string is double -strict [lindex $fields 3]]} {
          dict lappend record resistors [lrange $fields 1 3]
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

# A node belongs to the victim if it is one of its pins or an inner node of
# its own net.
proc own_node {node record} {
  global spef_key_of_current
  expr {$node in [dict get $record drivers] || $node in [dict get $record loads] ||
        [string first "$spef_key_of_current:" $node] == 0}
}

if {[catch {read_extraction $spef_file $victims} result]} {
  fault "$spef_file cannot be read: $result"
  finish
}
lassign $result extraction spef_names unparsed
foreach line [lrange $unparsed 0 9] {
  fault "unparsed: $line"
}
if {[llength $unparsed] > 10} {
  fault "[expr {[llength $unparsed] - 10}] more unparsed lines"
}

# Net of a coupled node: an inner node of a net, a pin of an instance or a
# port
proc coupled_net {node} {
  global spef_names nets instances
  set key $node
  set pin ""
  regexp {^(.*):([^:]*)$} $node -> key pin
  set name [plain [expr {[dict exists $spef_names $key] ? [dict get $spef_names $key] : $key}]]
  if {($pin eq "" || [string is digit $pin]) && [dict exists $nets $name]} {
    return $name
  }
  if {$pin ne "" && [dict exists $instances $name]} {
    foreach candidate [get_pins -of_objects [dict get $instances $name]] {
      if {[get_property $candidate lib_pin_name] eq $pin} {
        set net [get_nets -quiet -of_objects $candidate]
        return [expr {$net eq "" ? "" : [plain [get_full_name $net]]}]
      }
    }
  }
  return ""
}

# Fastest whole ramp in ps on an aggressor at this corner, or "quiet" for a
# constant. A net without a slew that a tie cell does not drive is a fault.
set ramps {}
proc fastest_ramp {name} {
  global ramps nets ports slew_scale
  if {[dict exists $ramps $name]} {
    return [dict get $ramps $name]
  }
  set drivers [net_driver $name]
  if {[llength $drivers] == 1 && [string match TIE* [lindex $drivers 0 0]]} {
    dict set ramps $name quiet
    return quiet
  }
  set net [dict get $nets $name]
  set fastest ""
  set objects [get_pins -quiet -of_objects $net]
  if {[dict exists $ports $name]} {
    lappend objects [dict get $ports $name]
  }
  foreach object $objects {
    set slew [get_property $object slew_min]
    if {$slew ne "" && $slew > 0 && ($fastest eq "" || $slew < $fastest)} {
      set fastest $slew
    }
  }
  set scale ""
  if {[llength $drivers] == 1} {
    set lib_cell [lindex [get_lib_cells -quiet */[lindex $drivers 0 0]] 0]
    if {$lib_cell ne ""} {
      set library [get_name [get_property $lib_cell library]]
      if {[dict exists $slew_scale $library]} {
        set scale [dict get $slew_scale $library]
      }
    }
  }
  set ramp [expr {$fastest eq "" || $scale eq "" ? "" : $fastest * $scale}]
  dict set ramps $name $ramp
  return $ramp
}

# Root of a clock net and its polarity there: the walk goes back through
# buffers, inverters and the clock pin of clock gates, and stops at a port
# or any other driver.
set roots {}
proc tree_root {name} {
  global roots nets ports
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  set root [list $name 0]
  set drivers [net_driver $name]
  if {[llength $drivers] == 1 && ![dict exists $ports [lindex $drivers 0 2]]} {
    lassign [lindex $drivers 0] cell pin full object
    set through ""
    if {[regexp {^(BUF|HB|INV)} $cell] || [string match ICG* $cell]} {
      foreach candidate [get_pins -of_objects [get_cells -of_objects $object]] {
        if {[get_property $candidate direction] eq "input" &&
            (![string match ICG* $cell] || [get_property $candidate lib_pin_name] eq "CLK")} {
          lappend through $candidate
        }
      }
    }
    if {[llength $through] == 1} {
      set net [get_nets -quiet -of_objects [lindex $through 0]]
      if {$net ne ""} {
        dict set roots $name $root
        lassign [tree_root [plain [get_full_name $net]]] root_name parity
        set root [list $root_name [expr {$parity ^ [string match INV* $cell]}]]
      }
    }
  }
  dict set roots $name $root
  return $root
}

# Earliest start of a net's edge in ps: the earliest arrival at its driver's
# output less half a whole ramp, the slowest for an aggressor and the
# fastest for a victim, so that either error keeps the aggressor. Empty
# where timing gives no arrival or slew.
proc edge_start {name edge ramp} {
  global slew_scale
  set drivers [net_driver $name]
  if {[llength $drivers] != 1 || [dict exists $::ports [lindex $drivers 0 2]]} {
    return ""
  }
  lassign [lindex $drivers 0] cell pin full object
  set arrival [get_property $object arrival_min_$edge]
  set slew [get_property $object slew_${ramp}_$edge]
  set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
  if {$lib_cell eq "" || ![string is double -strict $arrival] || ![string is double -strict $slew] ||
      abs($arrival) > 1e6} {
    return ""
  }
  set library [get_name [get_property $lib_cell library]]
  if {![dict exists $slew_scale $library]} {
    return ""
  }
  expr {$arrival - 0.5 * $slew * [dict get $slew_scale $library]}
}

# Lead in ps of a same-tree aggressor over a clock victim: how much earlier
# than the victim it can start either edge. Empty where the aggressor is not
# on the same tree with the same polarity or a time is missing, so that it
# counts fully.
proc window_lead {victim aggressor} {
  if {[tree_root $victim] ne [tree_root $aggressor]} {
    return ""
  }
  set lead ""
  foreach edge {rise fall} {
    set own [edge_start $victim $edge min]
    set other [edge_start $aggressor $edge max]
    if {$own eq "" || $other eq ""} {
      return ""
    }
    set lead [expr {$lead eq "" ? $own - $other : max($lead, $own - $other)}]
  }
  return $lead
}

# Resistance in ohm from the driver's node to the farthest load node, along
# the least resistive path. The transfer resistance from any node of an RC
# network to a load is at most the load's own resistance from the driver,
# and that is at most the resistance of any path to it.
proc path_resistance {record} {
  set edges {}
  foreach {a b value} [dict get $record resistors] {
    dict lappend edges $a $b $value
    dict lappend edges $b $a $value
  }
  set source [lindex [dict get $record drivers] 0]
  set distance [dict create $source 0.0]
  set open [dict create $source 0.0]
  set done {}
  while {[dict size $open]} {
    set node ""
    dict for {candidate value} $open {
      if {$node eq "" || $value < $best} {
        set node $candidate
        set best $value
      }
    }
    dict unset open $node
    dict set done $node 1
    if {![dict exists $edges $node]} {
      continue
    }
    foreach {next value} [dict get $edges $node] {
      set total [expr {$best + $value}]
      if {![dict exists $done $next] && (![dict exists $distance $next] || $total < [dict get $distance $next])} {
        dict set distance $next $total
        dict set open $next $total
      }
    }
  }
  set farthest 0.0
  foreach load [dict get $record loads] {
    if {![dict exists $distance $load]} {
      return [list "" $load]
    }
    set farthest [expr {max($farthest, [dict get $distance $load])}]
  }
  return [list $farthest ""]
}

# Load pins' own capacitance in fF, which the extraction leaves out
proc load_capacitance {name} {
  global nets
  set total 0.0
  foreach pin [get_pins -quiet -of_objects [dict get $nets $name]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set lib_pin [get_lib_pins -quiet */[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]]
    if {$lib_pin ne ""} {
      set total [expr {$total + [get_property [lindex $lib_pin 0] capacitance]}]
    }
  }
  return $total
}

# Input pin capacitance in fF at a load node of the extraction, zero for a
# port or a pin without a model, which only leaves the bound higher
proc pin_capacitance {node} {
  global spef_names instances
  if {![regexp {^(.*):([^:]*)$} $node -> key pin]} {
    return 0.0
  }
  set name [plain [expr {[dict exists $spef_names $key] ? [dict get $spef_names $key] : $key}]]
  if {![dict exists $instances $name]} {
    return 0.0
  }
  set master [get_property [dict get $instances $name] ref_name]
  set lib_pin [get_lib_pins -quiet */$master/$pin]
  expr {$lib_pin eq "" ? 0.0 : [get_property [lindex $lib_pin 0] capacitance]}
}

# Screen: the peak glitch as a share of the supply, on a victim held by its
# driver while every aggressor ramps the same way at once. Take the victim's
# net as held through R = driver's holding resistance + wire to the farthest
# load, and each aggressor i as a current Cc_i dV/dt into it over its ramp
# tr_i. Two bounds hold for the peak V / Vdd:
#   sharing: sum Cc_i / C_total, the charge divided with the driver open;
#   Devgan: R sum Cc_i / tr_i, the level that the injected current settles
#   to for an unending ramp, which the response of an RC tree never passes.
# Only Devgan's bound screens. Sharing holds for the net's average but not
# at a load beside a strongly coupled stretch of wire, where the simulation
# reads up to 10% more, so it is reported only. Aggressors held constant
# add their coupling to C_total only. A net over the limit here goes on to
# the simulation below.
set rows {}
set simulated {}
set window_victims 0
set window_aggressors 0
foreach name [lsort -dictionary [dict keys $victims]] {
  set kind [dict get $victims $name]
  if {![dict exists $extraction $name]} {
    lappend rows [list 1e9 $name $kind - 0 0 0 0 0 0 "" "no section in the extraction"]
    continue
  }
  set record [dict get $extraction $name]
  set drivers [net_driver $name]
  if {[llength $drivers] != 1 || [llength [dict get $record drivers]] != 1} {
    lappend rows [list 1e9 $name $kind - 0 0 0 0 0 0 "" \
      "[llength $drivers] drivers in the netlist and [llength [dict get $record drivers]] in the extraction"]
    continue
  }
  lassign [lindex $drivers 0] cell pin
  set hold [holding_resistance $cell]
  if {$hold eq ""} {
    lappend rows [list 1e9 $name $kind $cell 0 0 0 0 0 0 "" "no holding resistance for $cell"]
    continue
  }
  lassign [path_resistance $record] wire missing
  if {$wire eq ""} {
    lappend rows [list 1e9 $name $kind $cell $hold 0 0 0 0 0 "" "load $missing has no resistive path from the driver"]
    continue
  }

  # coupling by aggressor
  set by_aggressor {}
  set coupling 0.0
  set problem ""
  set couplings {}
  foreach {own node value} [dict get $record coupled] {
    set aggressor [coupled_net $node]
    if {$aggressor eq ""} {
      set problem "coupled node $node belongs to no net"
      continue
    }
    if {$aggressor eq $name} {
      dict lappend record inner $own $node $value
      continue
    }
    dict set by_aggressor $aggressor [expr {([dict exists $by_aggressor $aggressor] ? [dict get $by_aggressor $aggressor] : 0.0) + $value}]
    set coupling [expr {$coupling + $value}]
    lappend couplings $own $value $aggressor
  }

  # A same-tree aggressor of a clock net that starts each edge no earlier
  # than the victim only adds to the victim's own edge.
  set dropped {}
  if {$kind eq "clock"} {
    dict for {aggressor value} $by_aggressor {
      set lead [window_lead $name $aggressor]
      if {$lead ne "" && $lead <= 0} {
        dict set dropped $aggressor [format "%s %.3f fF %.1f ps after" $aggressor $value [expr {-$lead}]]
      }
    }
  }
  if {[dict size $dropped]} {
    puts "WINDOW $name: [join [dict values $dropped] {, }]"
    incr window_victims
    incr window_aggressors [dict size $dropped]
  }

  set switching 0.0
  set rate 0.0
  set main ""
  set main_rate 0.0
  dict for {aggressor value} $by_aggressor {
    set ramp [fastest_ramp $aggressor]
    if {$ramp eq "quiet" || $value == 0 || [dict exists $dropped $aggressor]} {
      continue
    }
    if {$ramp eq ""} {
      set problem "aggressor $aggressor has no slew at $corner"
      continue
    }
    set switching [expr {$switching + $value}]
    set rate [expr {$rate + $value / $ramp}]
    if {$value / $ramp > $main_rate} {
      set main_rate [expr {$value / $ramp}]
      set main [format "%s %.3f fF %.1f ps" $aggressor $value $ramp]
    }
  }
  set total [expr {[dict get $record ground] + $coupling + [load_capacitance $name]}]
  set sharing [expr {$total > 0 ? $switching / $total : 0.0}]
  set resistance [expr {$hold + $wire}]
  # ohm fF / ps
  set devgan [expr {$resistance * $rate * 1e-3}]
  set screen [expr {$problem ne "" ? 1e9 : $devgan}]
  lappend rows [list $screen $name $kind $cell $hold $wire $switching $total $sharing $devgan $main $problem]
  if {$problem eq "" && $screen > $glitch_limit} {
    dict set simulated $name [list $record $hold $couplings $dropped]
  }
}

# Simulation of every net over the screen: its own resistors and grounded
# capacitors, the load pins, each coupling capacitor driven by its
# aggressor's fastest whole ramp, and the driver as its holding resistance
# to ground. scripts/glitch_transient.py sums, at each load pin, the peak
# of every aggressor's own response, which bounds the peak for any
# alignment of the aggressors in the same direction.
set results {}
if {[dict size $simulated]} {
  set net_file $work/${level}_$corner.nets
  set channel [open $net_file w]
  dict for {name item} $simulated {
    lassign $item record hold couplings dropped
    puts $channel "net $name"
    puts $channel "hold $hold"
    puts $channel "driver [lindex [dict get $record drivers] 0]"
    foreach load [dict get $record loads] {
      puts $channel "load $load [pin_capacitance $load]"
    }
    foreach {a b value} [dict get $record resistors] {
      puts $channel "res $a $b $value"
    }
    foreach {node value} [dict get $record grounded] {
      puts $channel "cap $node $value"
    }
    foreach {node value aggressor} $couplings {
      set ramp [expr {[dict exists $dropped $aggressor] ? "quiet" : [fastest_ramp $aggressor]}]
      puts $channel "couple $node $value $ramp $aggressor"
    }
    foreach {a b value} [dict get $record inner] {
      puts $channel "inner $a $b $value"
    }
    puts $channel "end"
  }
  close $channel
  set python [env_or GLITCH_PYTHON python3]
  if {[catch {exec env OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 \
                $python [file join $root scripts glitch_transient.py] $net_file 2>@1} output]} {
    fault "the transient simulation stopped: [lindex [split $output \n] end]"
  }
  foreach line [split $output \n] {
    if {[regexp {^RESULT (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) ?(.*)$} $line -> name peak load switching coupled slowest aggressors]} {
      dict set results $name [list $peak $load $aggressors]
    } elseif {[regexp {^FAULT (\S+) (.*)$} $line -> name reason]} {
      dict set results $name [list "" "" $reason]
    } elseif {[regexp {^CHECKED } $line]} {
      puts $line
    } elseif {[string trim $line] ne ""} {
      fault "unparsed line of the transient simulation: $line"
    }
  }
}

# Verdict: the screen where it is under the limit, the simulation elsewhere.
# A net that cannot be judged fails.
set judged {}
foreach row $rows {
  lassign $row screen name kind cell hold wire switching total sharing devgan main problem
  set peak $screen
  set where ""
  if {$problem eq "" && [dict exists $simulated $name]} {
    if {![dict exists $results $name]} {
      set problem "no result from the transient simulation"
    } else {
      lassign [dict get $results $name] simulated_peak load aggressors
      if {$simulated_peak eq ""} {
        set problem "cannot be simulated: $aggressors"
      } else {
        set peak $simulated_peak
        set where "at [plain $load]"
        set main $aggressors
        # the simulation can never exceed Devgan's bound
        if {$peak > $devgan * 1.001 + 1e-4} {
          set problem [format "simulated %.3f over Devgan's bound %.3f" $peak $devgan]
        }
      }
    }
  }
  lappend judged [list $peak $name $kind $cell $hold $wire $switching $total $sharing $devgan $main $problem $screen $where]
}

set format "%-34s %-5s %-16s %6s %6s %7s %7s %7s %7s %7s %7s  %s"
set failing 0
foreach row [lsort -real -decreasing -index 0 $judged] {
  lassign $row peak name kind cell hold wire switching total sharing devgan main problem screen where
  if {$problem ne ""} {
    puts "FAIL $level $corner $name $kind cannot be judged: $problem"
    incr failing
  } elseif {$peak > $glitch_limit} {
    puts [format "FAIL %s %s %s %s %.3f of the supply %s (limit %.2f, screen %.3f), driver %s, %.3f of %.3f fF coupled, main aggressors %s" \
      $level $corner $name $kind $peak $where $glitch_limit $screen $cell $switching $total $main]
    incr failing
  }
}
foreach row [lsort -dictionary -index 1 $judged] {
  lassign $row peak name kind cell hold wire switching total sharing devgan main problem screen
  if {$problem eq ""} {
    puts [format "NET %s %s %.3f %.3f %s %.0f %.3f" $name $kind $peak $switching $cell $hold $screen]
  }
}
puts [format "VICTIMS %s %s: %d nets judged, %d over %.2f by the screen and simulated, %d failing" \
  $level $corner [llength $judged] [dict size $simulated] $glitch_limit $failing]
puts "WINDOWS $level $corner: $window_aggressors same-tree aggressors of $window_victims clock nets left out by timing window"
puts "WORST $level $corner"
puts "  [format $format net kind driver Rhold Rwire Cc Ctotal sharing Devgan screen peak {main aggressors}]"
puts "  [format $format {} {} {} ohm ohm fF fF Vdd Vdd Vdd Vdd {}]"
foreach row [lrange [lsort -real -decreasing -index 0 $judged] 0 14] {
  lassign $row peak name kind cell hold wire switching total sharing devgan main problem screen
  if {$problem ne ""} {
    continue
  }
  puts "  [format $format $name $kind [string map {_ASAP7_75t {}} $cell] [format %.0f $hold] [format %.0f $wire] \
    [format %.3f $switching] [format %.3f $total] [format %.3f $sharing] [format %.3f $devgan] [format %.3f $screen] \
    [format %.3f $peak] $main]"
}
if {![llength $judged]} {
  fault "no net judged"
}
