# Placed netlist for the equivalence check, without the scan outputs
#
# The scan outputs exist only once the chains are stitched, so they are taken
# off this copy, as they are off the reference.

source flow/tile/settings.tcl
read_db $build_dir/4_place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
file mkdir $build_dir/equivalence/in
write_verilog $build_dir/equivalence/in/net.v
