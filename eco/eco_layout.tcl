# Release 1.2 on release 1.1's final top: the changed registers' input cones
# from the patched synthesis, placed without moving the frozen cells, the
# touched nets routed again, fill and supplies restored

source flow/top_setup.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc -mode func $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set top_stage function_eco
set top_repair_design_options {}
set eco_repair_options {}
set hold_repair_options {}
foreach hook $::env(TOP_HOOKS) {
    source $hook
}
set eco_corners {slow fast}
source flow/eco_steps.tcl
set reports $::env(ECO_OUT)/reports
file mkdir $reports

proc read_constraints {} {
    set_mode func
    read_sdc -mode func $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set db [ord::get_db]
record_layout
set frozen_cells [dict create]
foreach inst [$block getInsts] {
    dict set frozen_cells [$inst getName] 1
}

# Edit list
#
# Names in the list are the netlist's; the database keeps brackets escaped.
proc eco_find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the frozen layout"
    }
    return $inst
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

# An input port is read after its port buffer, as every other load reads it.
proc eco_port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
            return [eco_pin_net $buffer Y]
        }
    }
    return $net
}

set eco_edit_nets [dict create]

proc eco_leaf {index kind name {pin ""}} {
    if {$kind eq "port"} {
        dict set ::eco_edit_nets port:$name [eco_port_net $name]
    } else {
        dict set ::eco_edit_nets pin:$name/$pin [eco_pin_net [eco_find_inst $name] $pin]
    }
}

proc eco_net {name} {
    if {![dict exists $::eco_edit_nets $name]} {
        set net_name [expr {[string match flop:* $name] ? "eco_flop_net_[dict size $::eco_edit_nets]" : $name}]
        dict set ::eco_edit_nets $name [odb::dbNet_create $::block $net_name]
    }
    return [dict get $::eco_edit_nets $name]
}

set added_cells {}

proc eco_cell {name master output_pin output inputs} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    [$cell findITerm $output_pin] connect [eco_net $output]
    foreach {pin net} $inputs {
        [$cell findITerm $pin] connect [eco_net $net]
    }
    lappend ::added_cells $cell
}

# A new register is the scan twin of its synthesized flop, on its sibling's
# clock and scan enable nets, and takes the place before its sibling in the
# sibling's scan chain.
proc eco_flop {name master sibling data} {
    regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavor
    set twin [$::db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set sibling [eco_find_inst $sibling]
    set flop [odb::dbInst_create $::block $twin [string map {[ \\[ ] \\]} $name]]
    [$flop findITerm CLK] connect [eco_pin_net $sibling CLK]
    [$flop findITerm SE] connect [eco_pin_net $sibling SE]
    [$flop findITerm SI] connect [eco_pin_net $sibling SI]
    [$flop findITerm D] connect [eco_net $data]
    [$flop findITerm QN] connect [eco_net flop:$name]
    [$sibling findITerm SI] disconnect
    [$sibling findITerm SI] connect [eco_net flop:$name]
    lappend ::added_cells $flop
    lappend ::new_flops $flop $sibling
}

set released_nets {}

proc eco_drive {name data} {
    set register [eco_find_inst $name]
    lappend ::released_nets [eco_pin_net $register D]
    [$register findITerm D] disconnect
    [$register findITerm D] connect [eco_net $data]
}

set new_flops {}
source $::env(ECO_CONES)

# Gates that drive nothing now, the old cones' and their hold buffers, go.
# The search starts at the nets that the changed registers no longer read.
set removed_cells {}
set candidates $released_nets
while {[llength $candidates]} {
    set net [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[llength [$net getBTerms]] > 0} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "NULL" || [[$driver getMaster] isBlock]
        || [string match SDFH* [[$driver getMaster] getName]] || ![dict exists $frozen_cells [$driver getName]]} {
        continue
    }
    set inputs [lmap iterm [$driver getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend candidates {*}$inputs
}
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] removed: [join $removed_cells { }]"

# Placement
#
# Each new cell starts at the mean of the placed cells that it connects to,
# the cells fed only by new ones after those, and is legalized with every
# frozen cell locked. The fill in a window around the new cells gives way,
# and what the new cells do not cover is put back under its own name.
proc eco_anchor {inst} {
    if {[dict exists $::flop_sibling [$inst getName]]} {
        return [[dict get $::flop_sibling [$inst getName]] getLocation]
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || [[$cell getMaster] isBlock]} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set flop_sibling [dict create]
foreach {flop sibling} $new_flops {
    dict set flop_sibling [$flop getName] $sibling
}

set unplaced $added_cells
for {set round 0} {$round < 10 && [llength $unplaced]} {incr round} {
    set later {}
    foreach inst $unplaced {
        set anchor [eco_anchor $inst]
        if {$anchor eq {}} {
            lappend later $inst
            continue
        }
        $inst setLocation {*}$anchor
        $inst setPlacementStatus PLACED
    }
    set unplaced $later
}
if {[llength $unplaced]} {
    error "eco: [llength $unplaced] new cells connect to no placed cell"
}

set window [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
set bins [dict create]
foreach inst $added_cells {
    lassign [$inst getLocation] x y
    set column [expr {$x / $window}]
    set row [expr {$y / $window}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            dict set bins [expr {$column + $dx}],[expr {$row + $dy}] 1
        }
    }
}
set fill {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {![dict exists $bins [expr {$x / $window}],[expr {$y / $window}]]} continue
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $added_cells {
    lassign [$inst getLocation] x y
    puts "eco: placed [$inst getName] [[$inst getMaster] getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# A new cell reads a frozen signal from the buffer of its tree nearest to
# it, rather than from the tree's root: the synthesized netlist names only
# the root, which for a reset lies far from most of its loads.
proc eco_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc eco_tree_nets {net} {
    set found [list $net 0]
    set queue [list $net 0]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue current inverted]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {![dict exists $::frozen_cells [$cell getName]]} {
                continue
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set flip 0
            } elseif {[regexp {^INV} $master]} {
                set flip 1
            } else {
                continue
            }
            set output [$cell findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set next [$output getNet]
            if {[dict exists $seen [$next getName]]} continue
            dict set seen [$next getName] 1
            set polarity [expr {$inverted ^ $flip}]
            lappend found $next $polarity
            lappend queue $next $polarity
        }
    }
    return $found
}

set tapped 0
foreach inst $added_cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match eco_* [$net getName]]} continue
        set best $net
        lassign [eco_driver_location $net] bx by
        set best_distance [expr {abs($bx - $x) + abs($by - $y)}]
        set root_distance $best_distance
        foreach {candidate inverted} [eco_tree_nets $net] {
            if {$inverted} continue
            lassign [eco_driver_location $candidate] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net && $root_distance - $best_distance > 10 * [$block getDbUnitsPerMicron]} {
            $iterm disconnect
            $iterm connect $best
            incr tapped
        }
    }
}
puts "eco: $tapped inputs moved to the nearest buffer of their tree"

# The fill that no new cell covers goes back.
set covered {}
foreach inst $added_cells {
    set box [$inst getBBox]
    lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set dropped {}
foreach entry $fill {
    lassign $entry name master x y orient
    set width [[$db findMaster $master] getWidth]
    set height [[$db findMaster $master] getHeight]
    set free 1
    foreach box $covered {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
            set free 0
            break
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    } else {
        lappend dropped $name
    }
}
puts "eco: fill of [llength $fill] cells taken up around the new cells, $restored put back, [llength $dropped] covered"
check_placement

# Timing of the new paths, with both corners on estimated wires for the
# new nets
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach inst $added_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        report_checks -path_delay max -through [get_pins [$inst getName]/QN] -format end
        report_checks -to [get_pins [$inst getName]/D] -path_delay min_max -format end
    }
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# Routing of the touched nets
destroy_touched_wires
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $reports/antenna.rpt
drt::check_drc -output_file $reports/drc.rpt

# Fill and supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $::env(ECO_OUT)/final.odb
write_def $::env(ECO_OUT)/final.def
write_verilog $::env(ECO_OUT)/final.v

# Reports on the extracted wires
extract_corners $::env(ECO_OUT)/final.spef
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
set drc_report [open $reports/drc.rpt]
puts "router violations [regexp -all {violation type:} [read $drc_report]]"
close $drc_report
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
