# Scan flops for khaki_mma's own registers

source [file dirname [info script]]/setup.tcl
read_db $build_dir/2_power.odb
read_constraints

# The reset synchronizers keep their asynchronous-reset cells and stay off
# the chains, since no scan flop has that reset.
set scan_enable_port scan_enable
source [file dirname [info script]]/../scan_swap.tcl

global_connect
save_stage 3_1_scan_swap
