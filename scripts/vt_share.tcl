# SLVT share of the cells of each level, from its final netlist or DEF
#
#   tclsh scripts/vt_share.tcl mma_tile TILE.v khaki_mma TOP.v

set limit 35.0
set failures 0

if {![llength $argv] || [llength $argv] % 2} {
  puts "FAIL inputs    give a level and its netlist or DEF, for each level"
  puts "VT FAIL"
  exit 1
}

foreach {level path} $argv {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL $level    $path is missing or empty"
    incr failures
    continue
  }
  set stream [open $path]
  set text [read $stream]
  close $stream

  # Taps, fill and decap are left out, since they hold no logic.
  set counts {R 0 L 0 SL 0 SRAM 0}
  if {[string match *.def $path]} {
    set pattern {^\s*-\s+\S+\s+(\w+)_ASAP7_75t_(R|L|SL|SRAM)\M}
  } else {
    set pattern {^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S+\s*\(}
  }
  foreach {match cell flavour} [regexp -all -line -inline $pattern $text] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    puts "FAIL $level    no kit cell in $path"
    incr failures
    continue
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  set ok [expr {$share <= $limit}]
  if {!$ok} {
    incr failures
  }
  puts [format "%s %s    SLVT %.1f%% of %d cells (limit %.0f%%); LVT %d, RVT %d, SLVT %d" \
    [expr {$ok ? "PASS" : "FAIL"}] $level $share $total $limit [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
}

if {$failures} {
  puts "VT FAIL: $failures levels"
  exit 1
}
puts "VT PASS"
