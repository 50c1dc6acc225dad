# Timing, loop slack and threshold mix of a tile stage

# setup at SS and hold at FF, with OCV and uncertainty
report_checks -path_delay max -scene slow -group_path_count 20 -format end > $report_prefix.setup.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} >> $report_prefix.setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -format end > $report_prefix.hold.rpt
report_checks -path_delay min -scene fast -group_path_count 5 >> $report_prefix.hold.rpt
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "timing: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
    [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]

# accumulate loop, at each PE's accumulator inputs
set loop_report [open $report_prefix.loop.rpt w]
puts $loop_report "row column slack_ps"
set loop_worst 1e9
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set worst 1e9
        foreach pin [get_pins "g_col\\\[$column\\\].g_row\\\[$row\\\].u_pe.acc_*/D"] {
            set worst [expr {min($worst, [get_property $pin slack_max])}]
        }
        puts $loop_report [format "%d %d %.1f" $row $column $worst]
        set loop_worst [expr {min($loop_worst, $worst)}]
    }
}
close $loop_report
puts [format "timing: accumulate loop worst slack %.1f ps" $loop_worst]

# threshold mix
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
puts [format "cells: %d without taps and fillers, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
