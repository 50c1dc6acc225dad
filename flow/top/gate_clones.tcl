# Clock gates of the feeders, one copy per lane group
#
# Each feeder's stage gate clocks one skew stage of every lane, spread along
# the whole strip. Consecutive stages of a lane then hang on trees that part
# at the tap, and 5% OCV on about 300 ps of unshared clock path outweighs a
# clock-to-Q, which cost a hold buffer on most skew flops and scan links.
# Each gate is therefore copied once per group of lanes that feed one tile
# row or four PE columns, with the same clock, enable and test enable, and
# the clock stage hangs all copies of a group on one buffer.

source [file dirname [info script]]/setup.tcl
read_db $build_dir/3_3_place_gp.odb
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^u_(row|col)_feeder\.} [$inst getName]]} {
    lappend gates $inst
  }
}

set made 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  array unset sinks
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set group [expr {[lane_of [[$iterm getInst] getName]] / $lanes_per_clock_group}]
      lappend sinks($group) $iterm
    }
  }

  # The gate itself serves the first group, and a copy each further one.
  set groups [lsort -integer [array names sinks]]
  foreach group $groups {
    if {$group == [lindex $groups 0]} {
      set copy $gate
      set copy_net $gated_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_group$group]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block [$gated_net getName]_group$group]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $sinks($group) {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr made
    }

    # at the middle of its registers
    set x 0
    set y 0
    foreach iterm $sinks($group) {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set count [llength $sinks($group)]
    $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
    $copy setPlacementStatus PLACED
  }
}
puts "gate clones: [llength $gates] gates, $made copies"

global_connect
save_stage 3_4_gate_clones
