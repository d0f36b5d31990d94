# Scan flops: each plain rising-edge flop becomes the scan flop of the same
# drive and threshold, with its enable on the scan_en port. The scan inputs
# stay open until the chains are stitched by location after a first placement.
# The kit's scan flops keep the plain ones' D, CLK and QN, so no net changes
# polarity.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
        lappend plain $inst
    }
}

foreach inst $plain {
    regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
}

global_connect
puts "scan_swap: [llength $plain] flops now scan flops"
