# Scan chains again, by clock leaf, once the tree is built
#
# Chains stitched by location alone join flops of different leaves at almost
# every step, and each such step then takes hold buffers for the skew between
# the leaves in shift mode. scan_restitch cuts the chains and stitches them
# again with the flops of one leaf buffer kept together. Each group is a pair
# of a flop list and the {scan input, scan output} pairs of its chains.

proc scan_leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc scan_restitch {groups} {
    set block [ord::get_db_block]

    # cut the old chains
    set scan_clusters [dict create]
    foreach group $groups {
        lassign $group flops chains
        foreach inst $flops {
            dict set scan_clusters [$inst getName] [scan_leaf_of $inst]
            [$inst findITerm SI] disconnect
        }
        foreach pair $chains {
            [$block findBTerm [lindex $pair 1]] disconnect
        }
    }

    # Buffers that served the old chains alone now drive nothing and go.
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
    puts "scan: $removed buffers of the old chains removed"

    # new chains, leaf by leaf
    foreach group $groups {
        lassign $group scan_members scan_chains
        source [file join $::scan_flow_dir scan_stitch.tcl]
    }

    # The old chains' output buffers went with them, and a chain's last flop
    # also drives logic, so each scan output gets a buffer of its own again.
    foreach group $groups {
        foreach pair [lindex $group 1] {
            set port [lindex $pair 1]
            regexp {\[(\d+)\]} $port -> chain
            scan_buffer_output $block $port scan_output$chain
        }
    }
}

proc scan_buffer_output {block port name} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    $bterm disconnect
    $bterm connect $output_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output_net
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set master [$buffer getMaster]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
}

set scan_flow_dir [file dirname [info script]]
