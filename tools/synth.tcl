# Synthesis of one level, run by gatesyn from tools/tools.mk
#
# Environment: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT, and optionally
# SYNTH_KEEP (modules kept as hierarchy), SYNTH_MACRO_LIBS and SYNTH_BLACKBOX.

proc env_or {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count 8

# Libraries at SS
# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is allowed
# beside it, and the RVT buffers are read only for the port driver of the SDC.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach lib [env_or SYNTH_MACRO_LIBS {}] {
    read_liberty $lib
}
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef

# Barred cells
# Flops are mapped to DFFHQN only, whose scan twin SDFH the layout swaps in.
# DFFHQx4, the falling-edge flops and the latches have no scan twin here. The
# small xp and x1p cells are barred as in the platform, to ease routing.
set_dont_use {*_ASAP7_75t_R DFFHQx4* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Every register of the RTL keeps its cell and its polarity, so that sign-off
# and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set keep [env_or SYNTH_KEEP {}]
if {[llength $keep]} {
    set_keep_hierarchy {*}$keep
}
foreach box [env_or SYNTH_BLACKBOX {}] {
    read_rtl -blackbox $box
}
read_rtl -top $top -include rtl {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay as written.
set gates [get_cells -quiet -hierarchical *u_icg*]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Port delays count from the mean clock arrival at the registers, so the
# estimate puts no clock tree between the ports and the registers. Paths are
# built 12% long, because the scan flops, the placed wires and the gated clock
# branches take that much of what the estimate leaves.
set_layout_estimate -figures [env_or SYNTH_FIGURES {latency 0 derate 0.12}]

synthesize -effort [env_or SYNTH_EFFORT medium] -goal [env_or SYNTH_GOAL balanced] -stages $out/stages

# Results
write_netlist -flat -paths $out/$top.v
report_results
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt
if {![llength [env_or SYNTH_BLACKBOX {}]]} {
    write_cell_counts -netlist $out/$top.v -top $top $out/counts.rpt
}
