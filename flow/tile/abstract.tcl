# Abstract of the routed tile for the top: pins as placed, M6 supply pins, and
# every layer in use blocked over the die

source flow/tile/settings.tcl
read_db $build_dir/6_final.odb
file mkdir $build_dir/views
set abstract_lef $build_dir/views/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract_lef

# antenna areas of the pins
set abstract_header "# $design abstract of $build_dir/6_final.odb, written by flow/tile/abstract.tcl"
set antenna_netlists [glob $::env(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_*.cdl]
set antenna_block_lefs {}
source flow/abstract_antenna.tcl
