# Setup and hold from scan_enable in shift mode, flat, at one corner
#
#   CORNER=SS TOP_NETLIST=... TILE_NETLIST=... TOP_SPEF=... TILE_SPEF=... \
#     SDC=constraints/khaki_mma.sdc sta -no_init -exit scripts/scan_enable_timing.tcl

set check_name SCAN_ENABLE
set flat_mode shift
source [file dirname [info script]]/flat_read.tcl

set port [get_ports -quiet scan_enable]
if {$port eq ""} {
  stop $check_name "the top has no scan_enable port"
}

# worst path of each check at the registers of each clock
foreach {delay check} {max setup min hold} {
  set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack]
  set worst [dict create]
  set count [dict create]
  foreach path $paths {
    set clock [get_name [get_property $path endpoint_clock]]
    dict incr count $clock
    if {![dict exists $worst $clock]} {
      dict set worst $clock $path
    }
  }
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {![dict exists $worst $clock]} {
      report_item scan_enable/$check/$clock 0 "no timed path from scan_enable"
      continue
    }
    set path [dict get $worst $clock]
    set slack [get_property $path slack]
    set text [format "slack %+.1f ps at %s, %d endpoints" $slack [get_full_name [get_property $path endpoint]] \
      [dict get $count $clock]]
    report_item scan_enable/$check/$clock [expr {$slack >= 0}] $text
  }
}
finish $check_name
