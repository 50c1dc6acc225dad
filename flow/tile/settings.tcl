# Tile layout settings, by stage

# libraries and corners
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set build_dir build/tile
set design mma_tile
set sdc_file constraints/mma_tile.sdc

# floorplan
# The core holds the first synthesis (3,745 um2), its flops swapped to scan
# flops (5,452 times 0.073 um2) and the taps (about 50 um2) at 58%, 1.6 times
# as wide as tall. It is given in rows and sites, so nothing is lost to
# snapping, with four rows of margin around it for the pins.
set core_rows 248
set core_sites 2000
set core_margin 1.08
set row_height 0.27
set site_width 0.054

# processing element grid, row 0 at the north and the spare at the east
set grid_rows 4
set grid_columns 9
set region_channel 1.08

# pins
set scan_out_buffer BUFx6f_ASAP7_75t_L
set edge_pin_layer M4
set edge_pin_pitch 0.048
set edge_pin_offset 0.012
set top_pin_layer M5
set top_pin_pitch 0.048
set top_pin_offset 0.012
set weight_pin_step 8
set control_pin_step 7

# routing, M1 for the rails alone
set signal_layers M2-M6
set clock_layers M4-M6

# power grid
set rail_width 0.018
set strap_pitch 2.7

# taps
set tap_distance 25

# repair margins, in ps
# Hold keeps 5 ps over sign-off at FF, which flat timing of the top takes.
# Setup keeps some slack after the tree for the routed wires. The ECO on the
# extracted wires asks 3 ps more hold, since sign-off's own extraction read
# the shortest paths that much worse than ours.
set hold_margin 5
set eco_hold_margin 8
set setup_margin 10

# routing
# Each layer keeps a quarter of its tracks back from global routing, as the
# platform does, so that detailed routing has room at the pins.
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform_dir/rcx_patterns.rules
