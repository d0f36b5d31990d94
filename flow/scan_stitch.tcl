# Scan chains stitched by location: the scan flops of the block are ordered
# in a serpentine over bands of the die, and the order is cut into as many
# chains of equal length as scan_chains names port pairs ({scan input, scan
# output} for each). SI of each flop takes QN of the one before, so the kit's
# QN-only scan flops invert at every stage, which the shift tests allow for.

set block [ord::get_db_block]
set band [expr {round(10.0 * [$block getDbUnitsPerMicron])}]

# A caller may name the flops of these chains in scan_members, a list of
# instances, for chains that must keep to one clock domain.
if {[info exists scan_members]} {
    set candidates $scan_members
} else {
    set candidates [$block getInsts]
}

# A caller may also group the flops in scan_clusters, a dict from instance
# name to cluster, such as the leaf buffer of the clock tree. Clusters are
# then taken whole, in the serpentine of their centres, so that neighbours
# in a chain mostly share a clock leaf and need no hold buffer.
set members {}
foreach inst $candidates {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[info exists scan_clusters] && [dict exists $scan_clusters $name]} {
        set cluster [dict get $scan_clusters $name]
    } else {
        set cluster $name
    }
    lassign [$inst getLocation] x y
    dict lappend members $cluster [list $x $y $inst]
}

proc scan_serpentine {entries band} {
    set keyed [lmap entry $entries {
        lassign $entry x y
        set row [expr {$y / $band}]
        list $row [expr {$row % 2 ? -$x : $x}] $entry
    }]
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

set centres [dict values [dict map {cluster entries} $members {
    set count [llength $entries]
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / double($count))}]
    list $x $y $cluster
}]]
set flops {}
foreach centre [scan_serpentine $centres $band] {
    foreach entry [scan_serpentine [dict get $members [lindex $centre 2]] $band] {
        lappend flops [lindex $entry 2]
    }
}

# A raw input must not be the last flop of a chain, because the first stage of
# a synchronizer then drives a scan output. Such a flop, found through any
# buffers after its port, trades places with the one before it.
proc scan_raw_input {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    return [expr {$net ne "NULL"}]
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan"]
        $bterm connect $net
    }
    return $net
}

# A constant scan output is taken from its tie or buffer and given the chain.
proc scan_drive_port {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
            set driver [[lindex [$old getITerms] 0] getInst]
            set inputs [lmap iterm [$driver getITerms] {
                expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}
            }]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
            # A tie cell that fed only such buffers goes too
            foreach input $inputs {
                if {$input eq "NULL" || [llength [$input getITerms]] != 1 || [llength [$input getBTerms]]} continue
                set tie [[lindex [$input getITerms] 0] getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $input
                }
            }
        }
    }
    $bterm connect $net
}

set count [llength $scan_chains]
set total [llength $flops]
for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $scan_chains $chain] input output
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    if {[scan_raw_input [lindex $members end]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    set previous [scan_port_net $block $input]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $previous
        }
    }
    scan_drive_port $block $output $previous
    puts "scan_stitch: $input to $output through [llength $members] flops"
}
