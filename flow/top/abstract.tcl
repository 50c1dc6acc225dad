# Abstract of the routed top for the NPU's top level: pins as placed, M9
# supply pins, and every layer in use blocked over the die

source [file dirname [info script]]/setup.tcl
read_db $build_dir/6_final.odb
file mkdir $build_dir/views
set abstract_lef $build_dir/views/khaki_mma.lef
write_abstract_lef -bloat_occupied_layers $abstract_lef

# Antenna areas of the pins. A port that reaches a tile pin takes the area
# that the tile's abstract gives it.
set abstract_header "# khaki_mma abstract of $build_dir/6_final.odb, written by flow/top/abstract.tcl"
set antenna_netlists [glob $::env(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_*.cdl]
set antenna_block_lefs [list $tile_lef]
source [file dirname [info script]]/../abstract_antenna.tcl
