# Pictures of the ECO: the die with the added cells lit, and the collector
# corner where most of them stand

source [file dirname [info script]]/../top/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $tile_lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set change [open $::env(PICTURE_CHANGE)]
set added {}
foreach line [split [read $change] "\n"] {
  if {[regexp {^(added|repair_cells|hold_buffers) \d+ ?(.*)$} $line -> kind names]} {
    lappend added {*}[split $names " "]
  }
}
close $change

# Area around a set of cells, in um
proc area_of {insts margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [lmap value [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
    [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]] {format %.2f $value}]
}

# The new registers in the collector, and the new read mux beside the
# configuration block's ring_rdata flops, lit among the released cells
# without their wires
proc draw_pictures {} {
  set block [ord::get_db_block]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  set flops {}
  set read_mux {}
  foreach name $::added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    gui::highlight_inst $name 0
    if {[string match u_collector.* $name]} {
      lappend flops $inst
    } elseif {[string match u_config.* [[[$inst findITerm Y] getNet] getName]] ||
              [llength [lsearch -all -inline [lmap iterm [[[$inst findITerm Y] getNet] getITerms] \
                 {[$iterm getInst] getName}] u_config.ring_rdata*]]} {
      lappend read_mux $inst
    }
  }
  save_image -area [area_of $flops 4] -width 900 $::env(PICTURE_FILE)
  if {[llength $read_mux]} {
    save_image -area [area_of $read_mux 4] -width 900 [string map {.png _read_mux.png} $::env(PICTURE_FILE)]
  }
}
gui::show draw_pictures false
