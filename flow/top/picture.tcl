# Picture of a saved stage, from its DEF

source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $tile_lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The view settings only take once the window is up, so they run inside it.
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  set wires $::env(PICTURE_GRID)
  if {[info exists ::env(PICTURE_WIRES)]} {
    set wires $::env(PICTURE_WIRES)
  }
  gui::set_display_controls "Shape Types/Routing/*" visible $wires
  gui::set_display_controls "Nets/Signal" visible $wires
  gui::set_display_controls "Nets/Clock" visible $wires
  gui::set_display_controls "Nets/Power" visible $::env(PICTURE_GRID)
  gui::set_display_controls "Nets/Ground" visible $::env(PICTURE_GRID)
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}
gui::show draw_picture false
