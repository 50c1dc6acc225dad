# Flat timing session of the top with every tile in place, read by sta
#
# Environment: CORNER (SS or FF), TOP_NETLIST, TILE_NETLIST, TOP_SPEF,
# TILE_SPEF and SDC (the top's). Times are in ps, as the kit's Liberty gives.

set failures 0

proc report_item {name ok text} {
  puts [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {what} {
  if {$::failures} {
    puts "$what FAIL $::corner: $::failures items"
    exit 1
  }
  puts "$what PASS $::corner"
  exit 0
}

proc stop {what text} {
  report_item inputs 0 $text
  finish $what
}

# inputs
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "unset"}]
if {$corner ni {SS FF}} {
  stop $check_name "CORNER is $corner, and must be SS or FF"
}
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    stop $check_name "$name is unset, missing or empty"
  }
}

sta::set_thread_count 4

# libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x256.lib

# design, with the tile as a level of hierarchy
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design khaki_mma} message]} {
  stop $check_name "the netlists do not link: $message"
}

# The SDC is read as after the clock tree, in functional mode unless the
# check sets flat_mode.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) [expr {[info exists flat_mode] ? $flat_mode : "func"}]
set ::env(SIGNOFF_CORNER) $corner
if {[catch {read_sdc $::env(SDC)} message]} {
  stop $check_name "the SDC cannot be read: $message"
}

# parasitics, the tile's for each of its instances
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  stop $check_name "the top SPEF cannot be read: $message"
}
set tiles {}
foreach row {0 1 2 3} {
  foreach column {0 1 2 3} {
    set tile u_tile_${row}_${column}
    if {[get_cells -quiet $tile] eq ""} {
      report_item instances/$tile 0 "the top holds no $tile"
      continue
    }
    if {[catch {read_spef -path $tile $::env(TILE_SPEF)} message]} {
      stop $check_name "the tile SPEF cannot be read for $tile: $message"
    }
    lappend tiles [list $row $column]
  }
}
