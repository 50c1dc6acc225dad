# Abstract of the routed top for the NPU's top level: pins as placed, M9
# supply pins, and every layer in use blocked over the die

source [file dirname [info script]]/setup.tcl
read_db $build_dir/6_final.odb
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/khaki_mma.lef
