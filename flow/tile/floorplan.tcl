# Tile floorplan: outline, rows, tracks, taps, pins and scan flops

source flow/tile/setup.tcl

# Outline
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Pins
# Activation and drain pins of row r sit at that row's height on the west and
# east edges, and weight pins of column c over that column on the north and
# south edges, at the same places on both sides, so that tiles next to each
# other line up across a channel. The control pins sit on the south edge around
# the border of columns 3 and 4, in the gap between their weight pins.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_x [expr {$core_margin}]
set core_y [expr {$core_margin}]
set pitch_x [expr {$core_sites * $site_width / $grid_columns}]
set pitch_y [expr {$core_rows * $row_height / $grid_rows}]

proc snap {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc place_row {names layer x centre step} {
    global edge_pin_pitch edge_pin_offset
    set span [expr {([llength $names] - 1) * $step * $edge_pin_pitch}]
    set y [snap [expr {$centre + $span / 2}] $edge_pin_offset $edge_pin_pitch]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y - $step * $edge_pin_pitch}]
    }
}

proc place_column {names layer y centre step} {
    global top_pin_pitch top_pin_offset
    set span [expr {([llength $names] - 1) * $step * $top_pin_pitch}]
    set x [snap [expr {$centre - $span / 2}] $top_pin_offset $top_pin_pitch]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step * $top_pin_pitch}]
    }
}

proc lane {prefix index width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "${prefix}\[[expr {$index * $width + $bit}]\]"
    }
    return $names
}

# west and east edges
set edge_step [expr {int($pitch_y / 49 / $edge_pin_pitch)}]
for {set row 0} {$row < $grid_rows} {incr row} {
    set centre [expr {$core_y + ($grid_rows - $row - 0.5) * $pitch_y}]
    foreach {side x} [list in 0 out $die_width] {
        set names [concat \
            [lane act_${side}_data $row 8] [lane act_${side}_res $row 2] \
            [lane act_${side}_valid $row 1] [lane act_${side}_first $row 1] [lane act_${side}_last $row 1] \
            [lane drain_${side}_data $row 32] [lane drain_${side}_res $row 2] [lane drain_${side}_valid $row 1]]
        place_row $names $edge_pin_layer $x $centre $edge_step
    }
}

# north and south edges
for {set column 0} {$column < $grid_columns - 1} {incr column} {
    set centre [expr {$core_x + ($column + 0.5) * $pitch_x}]
    foreach {side y} [list in $die_height out 0] {
        set names [concat [lane wgt_${side}_data $column 8] [lane wgt_${side}_res $column 2] [lane wgt_${side}_valid $column 1]]
        place_column $names $top_pin_layer $y $centre $weight_pin_step
    }
}

# control pins, the clock in the middle
set control_pins [concat {scan_in[0] scan_out[0]} [lane inject_bit 0 5] [lane inject_col 0 3] \
    {core_rst_n core_clk scan_enable} [lane inject_row 0 2] {inject_strobe bypass_en} \
    [lane bypass_col 0 3] {scan_in[1] scan_out[1]}]
place_column $control_pins $top_pin_layer 0 [expr {$core_x + 4 * $pitch_x}] $control_pin_step

# Scan flops
set scan_enable_port scan_enable
source flow/scan_swap.tcl

# Results
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
write_verilog $build_dir/2_floorplan.v
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
source flow/tile/report_floorplan.tcl
