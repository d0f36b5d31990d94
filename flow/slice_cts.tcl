# Slice clock tree, with the macros on its leaf level, and the repair behind
# it at the slow and fast corners

source [file join [file dirname [info script]] slice_setup.tcl]

# The platform prices clock wires at 51 ohm/um, its average over the layers.
# The trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

# Macro clock pins
#
# The tree builder puts the macros on a tree of their own, which then runs
# apart from the registers' by tens of picoseconds. Their clock pins are taken
# off the clock net for the tree and are hung on its leaf level afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_clock_pins $iterm }
}
foreach iterm $macro_clock_pins { $iterm disconnect }
puts "clock pins of macros taken off the tree: [llength $macro_clock_pins]"

# Tree
#
# LVT buffers give the tree its shortest latency, and a bounded skew keeps
# the builder from spending skew on setup.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                   BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 25

# Leaf buffers: the buffers that drive register clock pins with no clock
# gate above them
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }

proc ungated_leaves {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set net [[$block findITerm [get_full_name $pin]] getNet]
        if {$net eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver ne "NULL" && [is_buffer $driver]} { dict set leaves $driver 1 }
    }
    set ungated {}
    foreach leaf [dict keys $leaves] {
        set upstream $leaf
        while {$upstream ne "NULL" && [is_buffer $upstream]} {
            set upstream [driver_of [input_net $upstream]]
        }
        if {$upstream eq "NULL"} { lappend ungated $leaf }
    }
    return $ungated
}

# Each macro clock pin gets a buffer of its own, of the master of the
# nearest ungated leaf buffer, fed from the net three levels above that leaf.
# The macros' views ask 50 ps of hold at every corner, which took about
# 970 hold buffers a slice with the macros at the registers' depth. Three
# levels up they are clocked 60 to 90 ps ahead of the registers' mean at FF
# and 105 to 140 ps at SS. Their writes had 375 ps of setup to spare, and
# their reads, the slice's critical paths, gain the same time.
set macro_levels_up 3
proc upstream_net {leaf levels} {
    set net [input_net $leaf]
    for {set level 0} {$level < $levels} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} { break }
        set net [input_net $driver]
    }
    return $net
}
set leaves [ungated_leaves]
set index 0
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest NULL
    set best Inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$distance < $best} { set best $distance; set nearest $leaf }
    }
    $iterm connect [upstream_net $nearest $macro_levels_up]
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set macro_box [[$iterm getInst] getBBox]
    set outward [ord::microns_to_dbu 2.0]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} { set outward [expr {-$outward}] }
    set location [list [ord::dbu_to_microns [expr {$pin_x + $outward}]] [ord::dbu_to_microns $pin_y]]
    insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [get_pins $pin_name] \
        -location $location -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
    puts "macro clock pin $pin_name $macro_levels_up levels above [$nearest getName]"
    incr index
}
detailed_placement

# Scan chains again, by clock leaf, on the slice's own scan ports
set scan_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set scan_chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
source [file join [file dirname [info script]] scan_restitch.tcl]
scan_restitch [list [list $scan_flops $scan_chains]]
detailed_placement

# Port budgets follow the tree, so the constraints are read again with the
# tree in place
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# Repair at both corners. Hold keeps a margin of 10 ps, which covers the
# gap between the estimates and the extracted wires at nine in ten of the
# worst hold ends. The ECO stage mends the others on extracted wires.
# Setup aims 25 ps past the period: the port registers' update path, which
# the repair only sizes, came out 11 ps short of the last release at 10.
repair_design
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 10 {*}$hold_repair_options
detailed_placement
check_placement
save_stage cts

# Reports
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
report_design_area
