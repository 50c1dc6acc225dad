# Khaki-MMA tile constraints, in ps and fF

source /opt/signoff/sdc.tcl

# Mode
# func and shift are the sign-off modes. The layout runs in flow mode, which is
# func with scan_enable left free, so that the scan paths get hold repair too.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "mma_tile.sdc: unknown mode $mode"
}

# core_clk
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1000
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# The tester holds scan_enable low in functional mode, so the scan inputs of the
# flops and the test enables of the clock gates are not timed there. In shift
# mode it is free, and its paths to the scan-enable pins and the test enables
# get setup and hold checks in one 10 ns cycle with its 2 ns budget below.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_enable]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every delay counts from the mean clock arrival at the tile's registers. The
# functional paths through the ports are flop to flop across a channel, and a
# cycle is shared out as 400 ps inside the launching tile, 200 ps in the channel
# and 400 ps inside the capturing tile, so each side sees 600 ps outside. The
# shift mode gives every port 2 ns of its 10 ns.
#
# Hold at FF is carried by the capturing tile. An output must not change within
# 35 ps of the mean arrival (-25 ps here, with the 10 ps hold uncertainty on
# top). At the next tile's input that change can come 20 ps of arrival spread
# between adjacent tiles and 25 ps of 5% OCV on the clock path that they do not
# share earlier, which gives 35 - 20 - 25 = -10 ps as the input's minimum.
set outside [at_mean_arrival core_clk]
if {$mode eq "shift"} {
    set budget 2000
} else {
    set budget 600
}
set input_min -10
set output_min -25

# operand and drain hops, west and north in, east and south out
set hop_inputs [get_ports {act_in_* drain_in_* wgt_in_*}]
set hop_outputs [get_ports {act_out_* drain_out_* wgt_out_*}]
set_input_delay {*}$outside -max $budget $hop_inputs
set_input_delay {*}$outside -min $input_min $hop_inputs
set_output_delay {*}$outside -max $budget $hop_outputs
set_output_delay {*}$outside -min $output_min $hop_outputs

# Reset
# core_rst_n comes from one register of the top beside the tile, which keeps
# 400 ps, so the tile has 600 ps for its own buffer tree.
if {$mode eq "shift"} {
    set reset_budget 2000
} else {
    set reset_budget 400
}
set_input_delay {*}$outside -max $reset_budget [get_ports core_rst_n]
set_input_delay {*}$outside -min $input_min [get_ports core_rst_n]

# Bypass map and error injection
# These come from the configuration registers of the top across the grid, so
# they get 700 ps outside and are registered right behind the pins.
set config_inputs [get_ports {bypass_en bypass_col* inject_*}]
if {$mode eq "shift"} {
    set config_budget 2000
} else {
    set config_budget 700
}
set_input_delay {*}$outside -max $config_budget $config_inputs
set_input_delay {*}$outside -min $input_min $config_inputs

# Scan
# The chains hop from tile to tile like the operands.
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min $input_min [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min [get_ports scan_out*]

# scan_enable is constant in func mode. It has the reset's budget, 2 ns in
# shift mode and 400 ps in the flow, where it switches the whole design between
# capture and shift.
set_input_delay {*}$outside -max $reset_budget [get_ports scan_enable]
set_input_delay {*}$outside -min 0 [get_ports scan_enable]
