# Abstract of the routed tile for the top: pins as placed, M6 supply pins, and
# every layer in use blocked over the die

source flow/tile/settings.tcl
read_db $build_dir/6_final.odb
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
