# Hand-off SDCs of both levels, with every value of the sign-off SDC procedures resolved on the routed layout
#
#   HANDOFF_DIR=build/handoff openroad -no_init -threads 4 -no_splash -exit scripts/handoff_sdc.tcl
#
# Environment: HANDOFF_DIR (build/handoff), TOP_DB, TOP_SPEF, TILE_DB,
# TILE_SPEF and TILE_VIEWS, which default to the final DEFs, their parasitics
# and the tile's views under build/. HANDOFF_LEVELS, HANDOFF_MODES and
# HANDOFF_CORNERS choose fewer. The timer reads the layout as the sign-off
# does. Each DEF is read once into a database in HANDOFF_WORK, and each
# level, mode and corner is then read in a session of its own, which this
# script starts in the same tool with HANDOFF_JOB set.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out_dir [env_or HANDOFF_DIR build/handoff]
set work_dir [env_or HANDOFF_WORK build/signoff-work/handoff_sdc]
set top_db [env_or TOP_DB build/top/6_final.def]
set top_spef [env_or TOP_SPEF build/top/6_final.spef]
set tile_db [env_or TILE_DB build/tile/6_final.def]
set tile_spef [env_or TILE_SPEF build/tile/6_final.spef]
set tile_views [env_or TILE_VIEWS build/tile/views]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set levels [env_or HANDOFF_LEVELS {mma_tile khaki_mma}]
set modes [env_or HANDOFF_MODES {func shift}]
set corners [env_or HANDOFF_CORNERS {ss tt ff}]

# The sign-off's libraries of one corner, with the RVT buffer of the port driver
proc corner_libraries {corner level} {
  global lib_dir tile_views
  set process [string toupper $corner]
  set libs {}
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz \
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz \
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
  }
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
  if {$level eq "khaki_mma"} {
    lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x256.lib
    lappend libs $tile_views/mma_tile_flow_$corner.lib
  }
  return $libs
}

# Libraries, layout and parasitics of a level
proc level_inputs {level corner} {
  global top_db top_spef tile_db tile_spef tile_views
  if {$level eq "khaki_mma"} {
    return [list [corner_libraries $corner $level] $top_db $top_spef]
  }
  return [list [corner_libraries $corner $level] $tile_db $tile_spef]
}

proc missing_inputs {level corner args} {
  global tile_views
  lassign [level_inputs $level $corner] libs db spef
  set missing {}
  if {$level eq "khaki_mma"} {
    lappend args $tile_views/mma_tile.lef
  }
  foreach file [concat $libs [list $db $spef] $args] {
    if {![file isfile $file] || [file size $file] == 0} {
      lappend missing $file
    }
  }
  return $missing
}

# A DEF is read once, with its abstracts, and kept as a database for the sessions.
proc level_database {level} {
  global platform_dir tile_views work_dir
  set db [lindex [level_inputs $level ss] 1]
  if {[file extension $db] ne ".def"} {
    return $db
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  if {$level eq "khaki_mma"} {
    read_lef $platform_dir/lef/fakeram_256x128.lef
    read_lef $platform_dir/lef/fakeram7_256x256.lef
    read_lef $tile_views/mma_tile.lef
  }
  read_def $db
  file mkdir $work_dir
  write_db $work_dir/$level.odb
  return $work_dir/$level.odb
}

# Start this script again in the same tool with one job, and wait for it
proc run_session {variable job log} {
  set ::env($variable) $job
  set failed [catch {exec [info nameofexecutable] -no_init -threads 4 -no_splash -exit $::script >& $log}]
  unset ::env($variable)
  return [expr {!$failed}]
}

# One corner of a level, with its SDC read as the sign-off reads it
proc read_level {level mode corner db sdc} {
  lassign [level_inputs $level $corner] libs source spef
  set_thread_count 4
  suppress_message STA 1212
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $db
  read_spef $spef
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) [string toupper $corner]
  read_sdc $sdc
}

# Ports by bus, so that a group that holds a whole bus is written as one pattern
proc port_buses {} {
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict incr buses $base
    }
  }
  return $buses
}

proc port_pattern {names buses} {
  set counts {}
  set singles {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict lappend counts $base $name
    } else {
      lappend singles $name
    }
  }
  set words $singles
  dict for {base bits} $counts {
    if {[llength $bits] == [dict get $buses $base]} {
      lappend words "$base\[*\]"
    } else {
      lappend words {*}[lsort -dictionary $bits]
    }
  }
  return "\[get_ports {[join $words]}\]"
}

# One session: read the level at one corner, read its SDC as sign-off does,
# and write what the timer holds with the reference pins turned into numbers
proc write_handoff {level mode corner db} {
  global out_dir
  set sdc constraints/$level.sdc
  read_level $level $mode $corner $db $sdc

  set dir $out_dir/$level
  file mkdir $dir
  set raw $dir/.${level}_${mode}_$corner.written.sdc
  write_sdc -no_timestamp $raw
  set source [open $raw]
  set lines [split [read $source] "\n"]
  close $source
  file delete $raw

  # A port delay against a reference pin counts from that pin's clock
  # arrival, and the timer takes the late arrival for -max and the early one
  # for -min, on inputs and outputs alike. -add_delay stays, since a port can
  # have a delay on each clock (scan_enable in shift mode).
  set port_delay {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}
  set per_port {^(.+) \[get_ports \{([^\s\}]+)\}\]$}
  set body {}
  set groups {}
  set references {}
  set joined ""
  foreach line $lines {
    if {[string match "#*" $line] || $line eq "" || [string match "current_design *" $line]} {
      continue
    }
    append joined $line
    if {[string index $joined end] eq "\\"} {
      set joined "[string range $joined 0 end-1] "
      continue
    }
    set line [regsub -all {\s+} $joined " "]
    set joined ""
    if {[regexp $port_delay $line -> command direction delay clock side pin port]} {
      set arrival [get_property [get_pins $pin] arrival_${side}_rise]
      if {$arrival eq "" || abs($arrival) > 1e6} {
        error "no clock arrival at the reference pin $pin"
      }
      dict set references $clock $pin 1
      set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
      set line [format "%s -clock %s -%s %.4f -add_delay \[get_ports {%s}\]" $command $clock $side $delay $port]
    } elseif {[string match "*-reference_pin*" $line]} {
      error "unread line with a reference pin: $line"
    }
    if {[regexp $per_port $line -> head port] && [regexp {^set_(input_delay|output_delay|driving_cell|load) } $head]} {
      if {![dict exists $groups $head]} {
        lappend body [list group $head]
      }
      dict lappend groups $head $port
    } else {
      lappend body [list line $line]
    }
  }

  set buses [port_buses]
  set file $dir/${level}_${mode}_$corner.sdc
  set target [open $file w]
  puts $target "# Generated by scripts/handoff_sdc.tcl from $sdc, mode $mode, on [lindex [level_inputs $level $corner] 1] at [string toupper $corner], in ps and fF"
  dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
      puts $target [format "# Port delays on %s hold the clock arrival at %s, %.1f ps early and %.1f ps late." $clock $pin \
        [get_property [get_pins $pin] arrival_min_rise] [get_property [get_pins $pin] arrival_max_rise]]
    }
  }
  puts $target "current_design $level"

  # The timer writes exceptions first. Clocks, case analysis, derates, drivers
  # and loads go ahead of the port delays here, as in the project's SDC.
  set sections {
    clocks {create_clock create_generated_clock set_clock_* set_propagated_clock}
    {case analysis} {set_case_analysis set_logic_*}
    derates set_timing_derate
    {drivers and loads} {set_driving_cell set_load set_input_transition}
    {port delays} {set_input_delay set_output_delay}
    exceptions *
  }
  set placed {}
  foreach {label patterns} $sections {
    set lines {}
    foreach item $body {
      lassign $item kind text
      if {$item in $placed || ![regexp {^\S+} $text command]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern $command]} {
          lappend placed $item
          lappend lines [expr {$kind eq "line" ? $text : "$text [port_pattern [dict get $groups $text] $buses]"}]
          break
        }
      }
    }
    if {[llength $lines]} {
      puts $target "\n# $label"
      puts $target [join $lines "\n"]
    }
  }
  close $target
  puts "HANDOFF wrote $file"
}

# The check of the hand-off SDCs reads the same levels through the procs above.
set script [file normalize [info script]]
if {[info exists handoff_procs_only]} {
  return
}

if {[info exists ::env(HANDOFF_JOB)]} {
  write_handoff {*}$::env(HANDOFF_JOB)
  exit 0
}
if {[info exists ::env(HANDOFF_DATABASE)]} {
  level_database $::env(HANDOFF_DATABASE)
  exit 0
}

# Every level, mode and corner in a session of its own
set failed 0
set log_dir $out_dir/logs
file mkdir $log_dir
foreach level $levels {
  set missing {}
  foreach corner $corners {
    lappend missing {*}[missing_inputs $level $corner constraints/$level.sdc]
  }
  if {[llength $missing]} {
    puts "FAIL $level: missing or empty: [join [lsort -unique $missing] {, }]"
    incr failed
    continue
  }
  set db [lindex [level_inputs $level ss] 1]
  if {[file extension $db] eq ".def"} {
    if {![run_session HANDOFF_DATABASE $level $log_dir/${level}_database.log]} {
      puts "FAIL $level: $db could not be read; see $log_dir/${level}_database.log"
      incr failed
      continue
    }
    set db $work_dir/$level.odb
  }
  foreach mode $modes {
    foreach corner $corners {
      set log $log_dir/${level}_${mode}_$corner.log
      if {[run_session HANDOFF_JOB [list $level $mode $corner $db] $log]} {
        puts "wrote $out_dir/$level/${level}_${mode}_$corner.sdc"
      } else {
        puts "FAIL $level $mode $corner: see $log"
        incr failed
      }
    }
  }
}
exit [expr {$failed ? 1 : 0}]
