# Steps shared by the ECO stages of the slice and the top

# Extraction as sign-off runs it
#
# The technology LEF gives the cuts no resistance. Sign-off sets them on its
# copy of the database before it extracts, and so do we. They stay in the
# saved database.
set tech [ord::get_db_tech]
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# One set of rules serves both corners. The port budgets count from the
# clock arrival that the constraints find when they are read, so they are
# read again on the new wires, and the wires once more after them, as
# sign-off does. The caller gives read_constraints.
proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $::eco_corners {
        read_spef -corner $corner $spef
    }
    read_constraints
    foreach corner $::eco_corners {
        read_spef -corner $corner $spef
    }
}

# Slacks on the flow's estimates, read as the extraction above
proc estimated_slacks {source} {
    estimate_parasitics $source
    read_constraints
    estimate_parasitics $source
    endpoint_slacks
}

# Setup and hold slack at every timed end: register and macro data pins and
# the outputs
proc endpoint_slacks {} {
    set slacks [dict create]
    foreach pin [concat [all_registers -data_pins] [all_outputs]] {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {[string is double -strict $setup] && [string is double -strict $hold]} {
            dict set slacks [get_full_name $pin] [list $setup $hold]
        }
    }
    return $slacks
}

# Estimate against extraction at the ends that extraction reads worst: the
# worst slack of each, and how much better the estimate read those ends
# (largest, 90th percentile, mean and least), in ps
proc report_gap {label estimated extracted {count 200}} {
    foreach side {setup hold} index {0 1} {
        set ends {}
        dict for {pin slacks} $extracted {
            if {[dict exists $estimated $pin]} {
                lappend ends [list $pin [lindex $slacks $index] [lindex [dict get $estimated $pin] $index]]
            }
        }
        set ends [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]]
        set gaps [lsort -real -decreasing [lmap end $ends { expr {[lindex $end 2] - [lindex $end 1]} }]]
        set worst_estimate [tcl::mathfunc::min {*}[lmap slacks [dict values $estimated] { lindex $slacks $index }]]
        set total 0.0
        foreach gap $gaps { set total [expr {$total + $gap}] }
        puts [format "gap %s %s: worst %.1f estimated, %.1f extracted; at the %d worst ends the estimate reads %.1f largest, %.1f at 90%%, %.1f mean, %.1f least" \
            $label $side $worst_estimate [lindex $ends 0 1] [llength $ends] [lindex $gaps 0] \
            [lindex $gaps [expr {[llength $gaps] / 10}]] [expr {$total / [llength $gaps]}] [lindex $gaps end]]
        foreach end [lrange $ends 0 4] {
            lassign $end pin extracted_slack estimated_slack
            puts [format "gap %s %s end %s %.1f extracted %.1f estimated" $label $side $pin $extracted_slack $estimated_slack]
        }
    }
}

# Cells, nets and placement before the repair
proc record_layout {} {
    set block [ord::get_db_block]
    set ::eco_cells [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set ::eco_nets [dict create]
    foreach net [$block getNets] {
        dict set ::eco_nets [$net getName] [net_pins $net]
    }
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

# Cells that the repair added, resized or moved
proc changed_cells {} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_cells $name]
            || [dict get $::eco_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalization of the changed cells alone. Every other cell that stands
# PLACED is LOCKED while the placer runs and set PLACED again after it.
proc legalize_changed {} {
    set changed [dict create]
    foreach inst [changed_cells] {
        dict set changed [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Wires of every net whose pins changed, or that reaches a changed cell,
# are taken off for the incremental route. Supply nets keep theirs.
proc destroy_touched_wires {} {
    set touched [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    foreach inst [changed_cells] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set touched [$net getName] $net }
        }
    }
    set destroyed 0
    dict for {name net} $touched {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: [llength [changed_cells]] cells added, resized or moved; wires of $destroyed of [dict size $touched] touched nets taken off"
}
