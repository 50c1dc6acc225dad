# Scan chains stitched by location, after a first global placement
#
# The scan flops are split at the median x into $scan_chains chains, west to
# east. Each chain snakes through bands of $scan_band um from the south edge
# up, starting at the end nearest the middle, where the scan ports sit. SDFH
# has only QN, so every flop inverts the chain. The scan output port keeps the
# buffer of the synthesized netlist, which now takes the last flop.

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $scan_chains))}]
set band [ord::microns_to_dbu $scan_band]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # order: bands from the south, alternating direction, first band away from the middle
    set bands {}
    foreach flop $members {
        dict lappend bands [expr {[lindex $flop 1] / $band}] $flop
    }
    set order {}
    set outward [expr {$chain < $scan_chains / 2 ? "-decreasing" : "-increasing"}]
    set inward [expr {$outward eq "-decreasing" ? "-increasing" : "-decreasing"}]
    set direction $outward
    foreach key [lsort -integer [dict keys $bands]] {
        foreach flop [lsort -integer $direction -index 0 [dict get $bands $key]] {
            lappend order [lindex $flop 2]
        }
        set direction [expr {$direction eq $outward ? $inward : $outward}]
    }

    # scan in, flop to flop, scan out
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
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
    puts "scan chain $chain: [llength $order] flops"
}
