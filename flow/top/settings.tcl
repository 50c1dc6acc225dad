# Layout settings of the top level, khaki_mma

# paths, which the environment may point elsewhere
proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    [env_or TOP_BUILD_DIR build/top]
set netlist      [env_or TOP_NETLIST $build_dir/1_synth/khaki_mma.v]
set sdc_file     [env_or TOP_SDC constraints/khaki_mma.sdc]
set tile_views   [env_or TILE_VIEWS build/tile/views]
set tile_lef     [env_or TILE_LEF $tile_views/mma_tile.lef]
set threads      [env_or LAYOUT_THREADS 8]

# technology and cells
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram7_256x256.lef]
set site      asap7sc7p5t

# Liberty by corner
# LVT and SLVT as in synthesis. The RVT buffers are read only for the SDC's
# port driver and are barred below.
set lib_dir $platform_dir/lib/NLDM
proc corner_libraries {process} {
  global lib_dir
  set libs {}
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz \
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz \
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
  }
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
  return $libs
}
set corners {ss tt ff}
dict set liberty ss [corner_libraries SS]
dict set liberty tt [corner_libraries TT]
dict set liberty ff [corner_libraries FF]

# The SRAMs have a typical view only, so every corner reads it.
set sram_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x256.lib]
# The layout reads the tile's flow mode views, with scan_enable free, so that
# the scan paths through the tiles get repaired too.
dict set tile_lib ss [env_or TILE_LIB_SS $tile_views/mma_tile_flow_ss.lib]
dict set tile_lib tt [env_or TILE_LIB_TT $tile_views/mma_tile_flow_tt.lib]
dict set tile_lib ff [env_or TILE_LIB_FF $tile_views/mma_tile_flow_ff.lib]

# timing, with on-chip variation and the SRAM derate in the SDC
set dont_use    {*_ASAP7_75t_R DFFHQx4* DFFLQ* DHL* DLL* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}

# routing layers
set signal_layers M2-M7
set clock_layers  M6-M7
set pin_layer_vertical   M5
set pin_layer_horizontal M4

# floorplan: tile grid
set grid_rows    4
set grid_columns 4
set channel      8.0
set core_margin  1.08
set target_utilization 53.0

# floorplan: logic strips around the grid, beside the SRAMs
set row_feeder_width   20.0
set col_feeder_height  20.0
set collector_width    24.0
set south_strip_height 56.0
set sram_gap           4.0
set sram_halo          2.0
set tile_halo          [expr {$channel / 2.0 + 1.0}]
set crossing_driver    BUFx16f_ASAP7_75t_SL
set crossing_receiver  BUFx12f_ASAP7_75t_SL
set crossing_pitch     1.0

# floorplan: unit regions
set ring_region_width  120.0
set load_region_margin 40.0
set command_region_margin 20.0

# floorplan: pins
set pin_pitch    0.192
set edge_inset   4.0

# taps
set tap_cell     TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width    0.018
set m5_width      0.12
set m5_pitch      5.4
set m6_width      0.288
set m6_pitch      5.4
set m7_width      0.544
set m7_pitch      10.8
set m8_width      1.5
set m8_pitch      5.0
set m9_width      2.0
set m9_pitch      50.0
set bump_pitch    50.0
set bump_size     16.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# placement
set place_density 0.60
set place_seed    1
set place_overflow 0.02
set top_chains    {8 9 10 11}
set ring_chain    12
set scan_band     10.0

# placement repair
set tie_separation 0
set slew_margin    20
set cap_margin     20
set scan_out_buffer BUFx2_ASAP7_75t_L

# timing repair on global routes
set setup_margin   10
set repair_rounds  3

# clock tree
# feeder lanes that share one copy of each stage's clock gate
set lanes_per_clock_group 4
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set clock_half_buffer  BUFx24_ASAP7_75t_L
set clock_node_buffer  BUFx16f_ASAP7_75t_L
set clock_leaf_buffer  BUFx12f_ASAP7_75t_L
set clock_tap_buffer   BUFx16f_ASAP7_75t_L
# first distance of the south trunk's turn from the middle, in um
set clock_south_turn   165.0
set clock_repeater     BUFx12f_ASAP7_75t_L
set clock_repeater_spacing 90.0
set clock_gate_cell    ICGx4_ASAP7_75t_L
# balance of the tiles' tree: first move, rounds, aim and largest move, in
# um, count, ps and um
set clock_balance_probe     10.0
set clock_balance_rounds    6
set clock_balance_tolerance 1.5
set clock_balance_step      60.0
# Leaves on one node pull on each other's arrivals, which can make a secant
# nearly flat. A leaf's own wire adds about 0.5 ps/um at SS, so no secant is
# taken flatter than this, in ps/um.
set clock_balance_slope     0.1
# delay of one stage ahead of a tap at SS, in ps, and rounds to set the counts
set clock_stage_delay   12.0
set clock_stage_rounds  6
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Clock wires are estimated on the layers that the router gives them.
set clock_wire_layers {M6 M7}
set hold_margin       5
# margins of the ECO on extracted wires, in ps
set eco_hold_margin   3
set eco_setup_margin  5
# hold margin behind input ports, for the sign-off's reading of their budgets
set eco_port_hold_margin 12
set eco_port_hold_buffer BUFx2_ASAP7_75t_L

# routing and extraction
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform_dir/rcx_patterns.rules
