# Floorplan figures

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
}
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "floorplan: %d cells with taps, %.1f um2, utilization %.1f%%" $cells $cell_area [expr {100 * $cell_area / $core_area}]]
