# Scan flops in place of the plain flops, by name, after the floorplan
#
# Each DFFHQN becomes the SDFH of the same drive and threshold, which has the
# same D, CLK and QN, so the function is unchanged. SE goes to the scan enable
# port and SI stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swapped
}

puts "scan swap: $swapped flops"
