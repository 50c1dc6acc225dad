# Placement regions, one a processing element
#
# Each PE (row, column) gets a region in a 4 x 9 grid over the core, row 0 at
# the north and the spare column at the east, so that its accumulate loop is
# placed within about 11 x 16 um. The regions are inclusive: a PE's cells stay
# inside its own, but other cells may enter. With exclusive regions the clock
# tree and hold repair found room only in the 1 um channels, and the tree came
# out with a slew of 59 ps and 43 ps of skew, against 39 and 23 ps here.

set core [$block getCoreArea]
set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]
set pitch_x [expr {double([$core dx]) / $grid_columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set channel_dbu [ord::microns_to_dbu [expr {$region_channel / 2}]]

proc on_grid {value origin step} {
    expr {$origin + round(double($value - $origin) / $step) * $step}
}

set members {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_col\[(\d+)\]\.g_row\[(\d+)\]\.u_pe\.} $name -> column row]} {
        dict lappend members "$row $column" $inst
    }
}

for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set x0 [on_grid [expr {[$core xMin] + $column * $pitch_x + $channel_dbu}] [$core xMin] $site_dbu]
        set x1 [on_grid [expr {[$core xMin] + ($column + 1) * $pitch_x - $channel_dbu}] [$core xMin] $site_dbu]
        set y1 [on_grid [expr {[$core yMax] - $row * $pitch_y - $channel_dbu}] [$core yMin] $row_dbu]
        set y0 [on_grid [expr {[$core yMax] - ($row + 1) * $pitch_y + $channel_dbu}] [$core yMin] $row_dbu]
        set name pe_${row}_${column}
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region $name]
        foreach inst [dict get $members "$row $column"] {
            $group addInst $inst
        }
    }
}

puts "regions: [dict size $members] PEs, [llength [join [dict values $members]]] cells fenced"
