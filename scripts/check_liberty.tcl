# The top's timing views against flat timing of the routed top at its ports
#
#   LAYOUT_TOOL -no_init -threads 4 -no_splash -exit scripts/check_liberty.tcl
#
# Environment: TOP_NETLIST, TILE_NETLIST, TOP_SPEF, TILE_SPEF, SDC and
# VIEW_DIR, which default to the final top and tile, the top's SDC and
# build/top/views, VIEWS (mode and corner pairs, func:ss func:tt func:ff, to
# which shift:ss and the like can be added) and LIBERTY_WORK. Each view is
# compared with a flat session of the layout and with a session that times a
# wrapper around the view alone, both under the top's SDC for the view's
# mode. The sessions are started in the same tool with LIBERTY_JOB set. The
# layout tool reads the flat top in half a minute, sta in several.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_netlist [env_or TOP_NETLIST build/top/6_final.v]
set tile_netlist [env_or TILE_NETLIST build/tile/6_final.v]
set top_spef [env_or TOP_SPEF build/top/6_final.spef]
set tile_spef [env_or TILE_SPEF build/tile/6_final.spef]
set view_dir [env_or VIEW_DIR build/top/views]
set views [env_or VIEWS {func:ss func:tt func:ff}]
set work_dir [env_or LIBERTY_WORK build/signoff-work/check_liberty]
set sdc [env_or SDC constraints/khaki_mma.sdc]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set script [file normalize [info script]]

# Tolerance, in ps
# Both sessions see the same cells, wires, derates, port drivers and loads,
# so what is left between them is how the view stores the block. The SDC's
# driver on a clock port loads the view's pin capacitance as one lump, where
# the layout puts the port's wire between them, and at the slow corner that
# makes the clock 2.8 ps later (late) and 2.1 ps later (early) in the wrapper,
# which moves every arc of that clock. The same on a data port, whose pins
# are smaller, is at most 1 ps. The tables keep two decimals and are read
# between their index points, where they bend by under 0.5 ps at the clock's
# 52 to 56 ps slew and a 14 fF load. The top's view reads the tiles through
# their own views, which is up to 1.5 ps on the ports whose paths enter a
# tile (a view written from the flat netlist removed that). That is 5.8 ps,
# taken as 6 ps.
set tolerance 6.0

proc view_lib {mode corner} {
  global view_dir
  expr {$mode eq "func" ? "$view_dir/khaki_mma_$corner.lib" : "$view_dir/khaki_mma_${mode}_$corner.lib"}
}

proc cell_libraries {corner} {
  global lib_dir
  set process [string toupper $corner]
  set libs {}
  foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz \
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz \
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
  }
  lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x256.lib
  return $libs
}

# The top's SDC for one mode, with plain port delays on both sides
# The port budgets are taken against the ideal clock edge here, as before the
# clock tree, so that the flat session and the wrapper see the same numbers.
# The reset ports lose their bound and their setup is timed as for inputs of
# their clocks, as the view's arcs count it, with the clock latency that the
# bound leaves out. Their hold stays dropped, so the view has no hold arc.
proc read_constraints {mode corner} {
  global sdc
  set ::clock_tree_built 0
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) [string toupper $corner]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set resets [get_ports -quiet {core_rst_n ring_rst_n}]
  if {[llength $resets]} {
    unset_path_exceptions -setup -from $resets
  }
}

proc nominal_derates {} {
  foreach type {cell_delay net_delay} {
    foreach side {early late} {
      set_timing_derate -$type -$side 1.0
    }
  }
}

proc port_slacks {target} {
  foreach port [get_ports *] {
    if {[get_full_name $port] in [lmap clock [all_clocks] {get_name $clock}]} {
      continue
    }
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      puts $target "[get_property $port direction]:[get_full_name $port]/$side\t[expr {$slack eq "" || abs($slack) > 1e20 ? "none" : $slack}]"
    }
  }
}

# Flat session: both netlists, a SPEF for each tile, insertion at the registers
proc time_flat {mode corner out wrapper} {
  global top_netlist tile_netlist top_spef tile_spef platform_dir
  if {[info commands set_thread_count] ne ""} {
    set_thread_count 4
    suppress_message STA 1212
  }
  if {[info commands read_lef] ne ""} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
                 fakeram_256x128.lef fakeram7_256x256.lef} {
      read_lef $platform_dir/lef/$lef
    }
  }
  foreach lib [cell_libraries $corner] {
    read_liberty $lib
  }
  read_verilog $tile_netlist
  read_verilog $top_netlist
  if {[info commands read_lef] ne ""} {
    link_design -hier khaki_mma
  } else {
    link_design khaki_mma
  }
  read_spef $top_spef
  set tiles 0
  foreach tile [get_cells -quiet u_tile_*] {
    if {[regexp {^u_tile_\d+_\d+$} [get_full_name $tile]]} {
      read_spef -path [get_full_name $tile] $tile_spef
      incr tiles
    }
  }
  if {!$tiles} {
    error "the top holds no tile"
  }
  read_constraints $mode $corner

  set target [open $out w]
  port_slacks $target

  # Insertion without derates, as the view holds it, from the clock edge, so
  # with the port driver's delay, which the wrapper adds to the view's
  nominal_derates
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set low 1e9
    set high -1e9
    set count 0
    foreach register [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[string match fakeram* [get_property [get_cells -of_objects $register] ref_name]]} {
        continue
      }
      set low [expr {min($low, [get_property $register arrival_min_rise])}]
      set high [expr {max($high, [get_property $register arrival_max_rise])}]
      incr count
    }
    puts $target "insertion:$clock\t$low $high $count"
  }
  close $target

  # The wrapper has the top's ports, each joined to the pin of its name.
  set buses {}
  set bits {}
  set singles {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict set buses $base $direction
      dict lappend bits $base $bit
    } else {
      lappend singles [list $name $direction]
    }
  }
  set target [open $wrapper w]
  set names [concat [lmap item $singles {lindex $item 0}] [dict keys $buses]]
  puts $target "module khaki_mma_wrapper ([join $names {, }]);"
  foreach item $singles {
    lassign $item name direction
    puts $target "  $direction $name;"
  }
  dict for {base direction} $buses {
    set range [lsort -integer [dict get $bits $base]]
    puts $target "  $direction \[[lindex $range end]:[lindex $range 0]\] $base;"
  }
  puts $target "  khaki_mma u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $target "endmodule"
  close $target
}

# Wrapper session: the view alone, with the SDC's derates as on any cell
# The view's clock-to-output arcs and clock tree paths are nominal, and its
# setup and hold arcs hold the derates already, which derates on cell delays
# leave alone.
proc time_wrapper {mode corner lib wrapper out} {
  if {[info commands set_thread_count] ne ""} {
    set_thread_count 4
    suppress_message STA 1212
  }
  foreach cell_lib [cell_libraries $corner] {
    read_liberty $cell_lib
  }
  read_liberty $lib
  read_verilog $wrapper
  link_design khaki_mma_wrapper
  read_constraints $mode $corner
  set target [open $out w]
  port_slacks $target
  nominal_derates
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set pin [get_pins u_view/$clock]
    puts $target "clock_pin:$clock\t[get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]"
  }
  close $target
}

if {[info exists ::env(LIBERTY_JOB)]} {
  set job $::env(LIBERTY_JOB)
  [lindex $job 0] {*}[lrange $job 1 end]
  exit 0
}

set failures 0

proc report_item {name ok text} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc read_values {file} {
  set values {}
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {$line ne ""} {
      dict set values {*}[split $line "\t"]
    }
  }
  close $source
  return $values
}

proc run_session {job log} {
  set ::env(LIBERTY_JOB) $job
  set failed [catch {exec [info nameofexecutable] -no_init -threads 4 -no_splash -exit $::script >& $log}]
  unset ::env(LIBERTY_JOB)
  return [expr {!$failed}]
}

# The clock pin's insertion tables of a view, read at one slew
proc lib_insertion {lib clock slew} {
  set source [open $lib]
  set text [read $source]
  close $source
  set templates {}
  foreach {-> name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name $index
  }
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "$lib has no pin $clock"
  }
  set end [string first "\n    pin(" $text $start+1]
  set block [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set found {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;"
    append pattern {\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
    if {![regexp $pattern $block -> template values]} {
      error "$lib gives no ${kind}_clock_tree_path for $clock"
    }
    set values [split [string map {" " ""} $values] ,]
    if {$template eq "scalar"} {
      dict set found $kind [lindex $values 0]
      continue
    }
    set index [split [string map {" " ""} [dict get $templates $template]] ,]
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && [lindex $index $i+1] < $slew} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    dict set found $kind [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $found
}

file mkdir $work_dir
set checked 0
foreach view $views {
  lassign [split $view :] mode corner
  set name $mode/[string toupper $corner]
  set lib [view_lib $mode $corner]
  set missing {}
  foreach file [concat [list $lib $top_netlist $tile_netlist $top_spef $tile_spef $sdc] [cell_libraries $corner]] {
    if {![file isfile $file] || [file size $file] == 0} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    report_item $name/inputs 0 "missing or empty: [join $missing {, }]"
    continue
  }

  set flat $work_dir/${mode}_${corner}_flat.tsv
  set wrapper $work_dir/${mode}_${corner}_wrapper.v
  set model $work_dir/${mode}_${corner}_view.tsv
  file delete $flat $wrapper $model
  if {![run_session [list time_flat $mode $corner $flat $wrapper] $work_dir/${mode}_${corner}_flat.log] || ![file isfile $flat]} {
    report_item $name/flat 0 "the flat session stopped; see $work_dir/${mode}_${corner}_flat.log"
    continue
  }
  if {![run_session [list time_wrapper $mode $corner $lib $wrapper $model] $work_dir/${mode}_${corner}_view.log] || ![file isfile $model]} {
    report_item $name/view 0 "the session of $lib stopped; see $work_dir/${mode}_${corner}_view.log"
    continue
  }
  set flat_values [read_values $flat]
  set view_values [read_values $model]

  # Setup and hold of every input, clock to output of every output
  foreach {direction side label} {input max setup input min hold output max clock_to_output_max output min clock_to_output_min} {
    set widest 0.0
    set widest_at ""
    set differing {}
    set compared 0
    set timed 0
    dict for {key one} $flat_values {
      if {![string match $direction:*/$side $key]} {
        continue
      }
      set port [string range [file dirname $key] [string length $direction:] end]
      set two [expr {[dict exists $view_values $key] ? [dict get $view_values $key] : "absent"}]
      incr compared
      if {[string is double -strict $one] && [string is double -strict $two]} {
        incr timed
        set gap [expr {abs($one - $two)}]
        if {$gap > $tolerance} {
          lappend differing [format "%s %.1f/%.1f" $port $one $two]
        } elseif {$gap >= $widest} {
          set widest $gap
          set widest_at $port
        }
      } elseif {$one ne $two} {
        lappend differing "$port $one/$two"
      }
    }
    if {[llength $differing]} {
      report_item $name/$label 0 "[llength $differing] of $compared ports differ from flat timing by over $tolerance ps (flat/view), first [join [lrange $differing 0 2] {, }]"
    } else {
      report_item $name/$label [expr {$timed > 0}] [format "%d ports, %d timed, within %.2f ps of flat timing, widest at %s" $compared $timed $widest $widest_at]
    }
  }

  # The clock pins' insertion, at the slew that the SDC's driver gives them
  dict for {key value} $flat_values {
    if {![regexp {^insertion:(.+)$} $key -> clock]} {
      continue
    }
    lassign $value low high count
    if {![dict exists $view_values clock_pin:$clock]} {
      report_item $name/insertion/$clock 0 "the wrapper has no clock pin $clock"
      continue
    }
    lassign [dict get $view_values clock_pin:$clock] start slew
    if {[catch {lib_insertion $lib $clock $slew} table]} {
      report_item $name/insertion/$clock 0 $table
      continue
    }
    set view_low [expr {$start + [dict get $table min]}]
    set view_high [expr {$start + [dict get $table max]}]
    set ok [expr {$count > 0 && abs($view_low - $low) <= $tolerance && abs($view_high - $high) <= $tolerance}]
    report_item $name/insertion/$clock $ok [format "view %.1f to %.1f ps, flat %.1f to %.1f ps over %d flops, from the clock edge without derates" \
      $view_low $view_high $low $high $count]
  }
  incr checked
}

if {!$checked && !$failures} {
  report_item selection 0 "no view was checked"
}
if {$failures} {
  puts "LIBERTY FAIL: $failures items"
  exit 1
}
puts "LIBERTY PASS"
exit 0
