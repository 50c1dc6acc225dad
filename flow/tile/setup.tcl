# Views and constraints that every tile stage reads

source flow/tile/settings.tcl
set_thread_count 8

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

# Liberty at both corners
# SS times setup and FF times hold. The RVT buffers are read for the SDC's port
# driver alone and are never used.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
}

# Design
if {[info exists stage_input]} {
    read_db $build_dir/$stage_input.odb
} else {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
    read_verilog $build_dir/1_synth/$design.v
    link_design $design
}

# Constraints in flow mode, with scan_enable free
set ::env(SIGNOFF_MODE) flow
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Barred cells
# The small xp cells are barred to ease routing, but for the HB delay cells,
# which hold repair needs on the hop inputs.
set_dont_use {*_ASAP7_75t_R DFFHQx4* DFFLQ* DHL* DLL* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}
