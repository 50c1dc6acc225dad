# The hand-off SDCs time each final layout as the project's SDC does
#
#   HANDOFF_DIR=build/handoff openroad -no_init -threads 4 -no_splash -exit scripts/check_handoff_sdc.tcl
#
# Environment as for scripts/handoff_sdc.tcl, with CHECK_WORK for the
# sessions' files. Each level, mode, corner and SDC is timed in a session of
# its own, started in the same tool with CHECK_JOB set.

set handoff_procs_only 1
source [file dirname [info script]]/handoff_sdc.tcl
set script [file normalize [info script]]
set handoff_dir $out_dir
set work_dir [env_or CHECK_WORK build/signoff-work/check_handoff_sdc]
set corners [env_or HANDOFF_CORNERS {ss ff tt}]

# Slacks agree to within this, in ps.
set tolerance 1.0

# One session: the worst slacks of the layout, and those of every port, into a file
proc time_layout {level mode corner db sdc out} {
  read_level $level $mode $corner $db $sdc

  set target [open $out w]
  foreach side {max min} {
    set slack none
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set path_slack [get_property $path slack]
      if {$slack eq "none" || $path_slack < $slack} {
        set slack $path_slack
      }
    }
    puts $target "worst_$side\t$slack"
  }

  foreach port [get_ports *] {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      puts $target "[get_full_name $port]/$side\t[expr {$slack eq "" || abs($slack) > 1e20 ? "none" : $slack}]"
    }
  }
  close $target
}

if {[info exists ::env(CHECK_JOB)]} {
  time_layout {*}$::env(CHECK_JOB)
  exit 0
}
if {[info exists ::env(HANDOFF_DATABASE)]} {
  level_database $::env(HANDOFF_DATABASE)
  exit 0
}

set failures 0

proc report_item {name ok text} {
  puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc read_slacks {file} {
  set slacks {}
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {$line ne ""} {
      dict set slacks {*}[split $line "\t"]
    }
  }
  close $source
  return $slacks
}

proc slack_text {value} {
  expr {[string is double -strict $value] ? [format %.2f $value] : $value}
}

proc agree {one two} {
  if {![string is double -strict $one] || ![string is double -strict $two]} {
    return [expr {$one eq $two}]
  }
  expr {abs($one - $two) <= $::tolerance}
}

# Each level, mode and corner, against its own session of the project's SDC
file mkdir $work_dir
set checked 0
foreach level $levels {
  set missing {}
  foreach corner $corners {
    lappend missing {*}[missing_inputs $level $corner constraints/$level.sdc]
  }
  if {[llength $missing]} {
    report_item $level/inputs 0 "missing or empty: [join [lsort -unique $missing] {, }]"
    continue
  }
  set present 0
  foreach mode $modes {
    foreach corner $corners {
      set handoff $handoff_dir/$level/${level}_${mode}_$corner.sdc
      if {[file isfile $handoff] && [file size $handoff] > 0} {
        incr present
      } else {
        report_item $level/$mode/[string toupper $corner]/inputs 0 "$handoff is missing or empty"
      }
    }
  }
  if {!$present} {
    continue
  }
  set db [lindex [level_inputs $level ss] 1]
  if {[file extension $db] eq ".def"} {
    set log $work_dir/${level}_database.log
    if {![run_session HANDOFF_DATABASE $level $log]} {
      report_item $level/inputs 0 "$db could not be read; see $log"
      continue
    }
    set db $work_dir/$level.odb
  }

  foreach mode $modes {
    foreach corner $corners {
      set name $level/$mode/[string toupper $corner]
      set handoff $handoff_dir/$level/${level}_${mode}_$corner.sdc
      if {![file isfile $handoff] || [file size $handoff] == 0} {
        continue
      }

      set results {}
      foreach {kind sdc} [list project constraints/$level.sdc handoff $handoff] {
        set out $work_dir/${level}_${mode}_${corner}_$kind.tsv
        set log $work_dir/${level}_${mode}_${corner}_$kind.log
        file delete $out
        if {![run_session CHECK_JOB [list $level $mode $corner $db $sdc $out] $log] || ![file isfile $out]} {
          report_item $name/$kind 0 "the session with $sdc stopped; see $log"
          continue
        }
        dict set results $kind [read_slacks $out]
      }
      if {[dict size $results] != 2} {
        continue
      }

      set project [dict get $results project]
      set handed [dict get $results handoff]
      foreach {side label} {max setup min hold} {
        set one [dict get $project worst_$side]
        set two [expr {[dict exists $handed worst_$side] ? [dict get $handed worst_$side] : "none"}]
        report_item $name/$label [expr {[string is double -strict $one] && [agree $one $two]}] \
          "worst slack [slack_text $one] ps with the project's SDC, [slack_text $two] ps with the hand-off's"
      }

      # Every port, both ways, so that a budget that no worst path shows is still compared
      set widest 0.0
      set widest_at ""
      set differing {}
      set compared 0
      dict for {key one} $project {
        if {[string match worst_* $key]} {
          continue
        }
        # A port that drives nothing, or that case analysis holds, starts no
        # path, and has no slack with the project's SDC. With a plain number
        # the timer gives it minus its arrival, which is not compared.
        if {$one eq "none"} {
          continue
        }
        set two [expr {[dict exists $handed $key] ? [dict get $handed $key] : "absent"}]
        incr compared
        if {![agree $one $two]} {
          lappend differing "$key [slack_text $one]/[slack_text $two]"
        } elseif {[string is double -strict $one] && abs($one - $two) >= $widest} {
          set widest [expr {abs($one - $two)}]
          set widest_at $key
        }
      }
      if {[llength $differing]} {
        report_item $name/ports 0 "[llength $differing] of $compared port slacks differ, first [join [lrange $differing 0 2] {, }]"
      } else {
        report_item $name/ports [expr {$compared > 0}] \
          [format "%d port slacks agree, widest difference %.4f ps at %s" $compared $widest $widest_at]
      }
      incr checked
    }
  }
}

if {!$checked && !$failures} {
  report_item selection 0 "no level, mode and corner was checked"
}
if {$failures} {
  puts "HANDOFF SDC FAIL: $failures items"
  exit 1
}
puts "HANDOFF SDC PASS"
exit 0
