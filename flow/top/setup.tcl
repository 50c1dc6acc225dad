# Libraries, corners and constraints shared by the top's stages

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/crossings.tcl
set_thread_count $threads

# Options that only the layout tool's own commands take, kept with the tools
set tool_options {}
if {[info exists ::env(LAYOUT_TOOL_OPTIONS)]} {
  source $::env(LAYOUT_TOOL_OPTIONS)
}
proc tool_options {command} {
  if {[dict exists $::tool_options $command]} {
    return [dict get $::tool_options $command]
  }
  return {}
}

# corners
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [dict get $liberty $corner] $sram_libs] {
    read_liberty -corner $corner $lib
  }
  if {[file exists [dict get $tile_lib $corner]]} {
    read_liberty -corner $corner [dict get $tile_lib $corner]
  } else {
    puts "setup: no $corner view of mma_tile, so its pins are not timed"
  }
}

proc read_physical_libraries {} {
  global tech_lef cell_lefs sram_lefs tile_lef
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs [list $tile_lef]] {
    read_lef $lef
  }
}

# The stages run in flow mode, which is the functional mode with scan_enable
# free, so that shift paths get repaired too. The report reads func.
proc read_constraints {{mode flow}} {
  global sdc_file platform_dir dont_use
  global signal_layers clock_layers m8_resistance m9_resistance
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl

  # M8 and M9 carry no resistance in the platform, which the grid analysis refuses.
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_wire_rc -clock -layers $::clock_wire_layers

  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Lane of a feeder flop from its name: a skew stage names its lane, and an
# entry register holds eight bits of each lane.
proc lane_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {g_lane\[(\d+)\]} $name -> lane]} {
    return $lane
  }
  if {[regexp {entry_data\[(\d+)\]} $name -> bit]} {
    return [expr {$bit / 8}]
  }
  error "no feeder lane in $name"
}

# Registers at the command, load, unload and interrupt ports, by name
proc port_registers {} {
  set found {}
  foreach pattern {cmd_valid cmd_data* cmd_ready load_* unload_* irq_fault} {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat -only_cells]
      } else {
        set ends [get_fanin -to $port -startpoints_only -flat -only_cells]
      }
      foreach cell $ends {
        dict set found [string map {\\ {}} [get_full_name $cell]] 1
      }
    }
  }
  return $found
}

# Parasitics by OpenROAD's extractor with the platform's rules, in a process
# of its own on a DEF of the current database, since the two tools cannot
# read each other's databases. The layout tool's own extractor splits long
# wires finely and read the far-end slew of 340 um spans 24 to 39% under
# sign-off's reading at equal R and C totals.
proc extract_wires {stem spef_file} {
  global threads flow_dir
  set def_file $stem.extract.def
  file delete $spef_file
  write_def $def_file
  set ::env(EXTRACT_DEF) $def_file
  set ::env(EXTRACT_SPEF) $spef_file
  exec openroad -threads $threads -no_splash -exit $flow_dir/extract.tcl >& $stem.extract.log
  file delete $def_file
  if {![file exists $spef_file]} {
    error "the extraction wrote no $spef_file"
  }
}
