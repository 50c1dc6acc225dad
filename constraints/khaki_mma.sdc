# Khaki-MMA top-level constraints, in ps and fF

source /opt/signoff/sdc.tcl

# Mode
# func and shift are the sign-off modes. The layout runs in flow mode, which is
# func with scan_enable left free, so that the scan paths get hold repair too.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "khaki_mma.sdc: unknown mode $mode"
}

# core_clk
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ring_clk
if {$mode eq "shift"} {
    set ring_period 10000
} else {
    set ring_period 5000
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays get 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Scan enable
# The tester holds scan_enable low in functional mode, so the scan inputs of the
# flops and the test enables of the clock gates are not timed there.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_enable]
}
# In shift mode scan_enable is free: the tester changes it only while core_clk
# and ring_clk run at the shift period of 10 ns, and it has the shift mode's
# 2 ns input budget below, so its paths to the scan-enable pins of the flops and
# to the test enables of the clock gates get setup and hold checks at SS and FF
# in one 10 ns cycle, with nothing relaxed.
# In flow mode scan_enable is free too, with core_clk at 1 ns. Its paths get
# ten core cycles for setup, as in the shift mode's 10 ns cycle, and keep the
# hold check at the launching edge. The layout alone reads this mode; the shift
# mode is the sign-off check of these paths.
if {$mode eq "flow"} {
    set_multicycle_path 10 -setup -from [get_ports scan_enable]
    set_multicycle_path 9 -hold -from [get_ports scan_enable]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Ring and configuration crossings
# The ring node and the configuration registers meet through one request and
# acknowledge handshake with two-flop synchronizers, and the address and data
# are held while the request is up. Each crossing is bounded to one core period
# without clock latency, and its hold check is dropped because the receiving
# synchronizer or handshake samples it at an unrelated edge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Resets
# Both resets are asserted asynchronously and released through a synchronizer
# in their own domain, so the wire from each port to its synchronizer is bounded
# to one core period and has no hold check.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Port budgets
# Every delay counts from the mean clock arrival at the registers of its clock.
# The shift mode gives every port 2 ns of its 10 ns.
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
proc port_budget {outside direction max ports} {
    set_${direction}_delay {*}$outside -max $max $ports
    set_${direction}_delay {*}$outside -min 0 $ports
}
if {$mode eq "shift"} {
    foreach budget {cmd load unload irq ring scan} { set $budget 2000 }
} else {
    set cmd 550
    set load 400
    set unload 400
    set irq 500
    set ring 2250
    set scan 500
}

# command port
port_budget $core_outside input $cmd [get_ports {cmd_valid cmd_data*}]
port_budget $core_outside output $cmd [get_ports cmd_ready]

# load port
port_budget $core_outside input $load [get_ports {load_valid load_data*}]
port_budget $core_outside output $load [get_ports load_ready]

# unload port
port_budget $core_outside input $unload [get_ports unload_ready]
port_budget $core_outside output $unload [get_ports {unload_valid unload_data* unload_last}]

# interrupt
port_budget $core_outside output $irq [get_ports irq_fault]

# configuration ring
# ring_node_id is a static strap, read only by the ring node, and is timed as
# one more ring input.
port_budget $ring_outside input $ring [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
port_budget $ring_outside output $ring [get_ports {ring_out_valid ring_out_data*}]

# scan, chain 12 on ring_clk and the rest on core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 12} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
port_budget $core_outside input $scan [get_ports $core_scan_in]
port_budget $core_outside output $scan [get_ports $core_scan_out]
port_budget $ring_outside input $scan [get_ports {scan_in[12]}]
port_budget $ring_outside output $scan [get_ports {scan_out[12]}]
port_budget $core_outside input $scan [get_ports scan_enable]

# Chain 12 shifts on ring_clk, so in shift mode the tester times scan_enable
# against ring_clk too, with the same budget. Each clock's copy of the input
# gets a hold check at its own registers. For setup, a bound of the 10 ns
# shift cycle from the port stands in for the ring crossing's 1 ns, which
# would otherwise hold each copy at the other clock's registers, and serves
# as the setup check of both copies at both clocks' registers.
if {$mode eq "shift"} {
    set_input_delay {*}$ring_outside -max $scan -add_delay [get_ports scan_enable]
    set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_enable]
    set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_enable]
}
