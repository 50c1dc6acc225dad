# Tile scan chains, stitched by PE and clock gate after a first global placement
#
# One path runs over the PE grid from the south middle, where the scan ports
# sit: up the west block (columns 0 to 4) in rows that alternate direction,
# across the north, and down the east block. Chain 0 takes the first half of
# the path and chain 1 the second half backwards, so both start at the ports.
# Within a PE the flops go clock net by clock net. Neighbours in a chain then
# hang on one gate and one leaf of the tree, which keeps the shift paths out of
# hold repair. SDFH has only QN, so every flop inverts the chain. The scan
# output port keeps the buffer of the synthesized netlist, which now takes the
# last flop.

set block [ord::get_db_block]
set split_column 4

# flops by PE and clock net, the tile's own registers first
set units {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_col\[(\d+)\]\.g_row\[(\d+)\]\.u_pe\.} $name -> column row]} {
        set unit "$row $column"
    } else {
        set unit tile
    }
    set clock [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    dict lappend units $unit [list $clock $x $y $inst]
}

# the path over the grid
set path {tile}
for {set row [expr {$grid_rows - 1}]} {$row >= 0} {incr row -1} {
    set columns {}
    for {set column 0} {$column <= $split_column} {incr column} {
        lappend columns $column
    }
    if {($grid_rows - 1 - $row) % 2 == 0} {
        set columns [lreverse $columns]
    }
    foreach column $columns {
        lappend path "$row $column"
    }
}
for {set row 0} {$row < $grid_rows} {incr row} {
    set columns {}
    for {set column [expr {$split_column + 1}]} {$column < $grid_columns} {incr column} {
        lappend columns $column
    }
    if {$row % 2 == 1} {
        set columns [lreverse $columns]
    }
    foreach column $columns {
        lappend path "$row $column"
    }
}

# flops in path order, a PE's clock nets one after the other, each in rows
set order {}
set band [ord::microns_to_dbu [expr {2 * $row_height}]]
foreach unit $path {
    if {![dict exists $units $unit]} {
        continue
    }
    set flops [lsort -index 0 [dict get $units $unit]]
    set groups {}
    foreach flop $flops {
        dict lappend groups [lindex $flop 0] $flop
    }
    dict for {clock members} $groups {
        set direction -increasing
        foreach flop [lsort -integer -index 2 $members] {
            dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
        }
        foreach key [lsort -integer [dict keys $rows]] {
            foreach flop [lsort -integer $direction -index 1 [dict get $rows $key]] {
                lappend order [lindex $flop 3]
            }
            set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
        }
        unset rows
    }
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set half [expr {([llength $order] + 1) / 2}]
set chains [list [lrange $order 0 [expr {$half - 1}]] [lreverse [lrange $order $half end]]]

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]

    # scan in, flop to flop, scan out
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }

    set clock_changes 0
    set last_clock ""
    foreach inst $members {
        set clock [[$inst findITerm CLK] getNet]
        if {$last_clock ne "" && $clock ne $last_clock} {
            incr clock_changes
        }
        set last_clock $clock
    }
    puts "scan chain $chain: [llength $members] flops, $clock_changes changes of clock net"
}
