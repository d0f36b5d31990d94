# Top clock trees: clk with the slices and the SRAMs, ctrl_clk behind its
# mux, and the repair behind them at the slow and fast corners

source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(TOP_OUT)/groute.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The trunks run on M5, which has 19 ohm/um against the 51 of the
# platform's average. Set ahead of the hooks, which may put extraction
# rules in the place of both.
set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set top_stage cts
set top_tree_options {}
set top_repair_design_options {}
set hold_repair_options {}
foreach hook $::env(TOP_HOOKS) {
    source $hook
}

set block [ord::get_db_block]

# SRAM clock pins
#
# The tree builder puts the SRAMs on the slices' macro tree, which then
# clocks them well ahead of the registers around them. Their clock pins are
# taken off the clock net for the tree and hung on its leaf level after it.
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# Trees
#
# The slices' clock pins stay on the tree. Their views carry the slice's
# own insertion delay (max_clock_tree_path), which the builder takes into
# account, so the slices' port registers fall in line with the top's
# registers that talk to them. The ctrl_clk tree is balanced against clk,
# because the two are timed as one synchronous pair.
#
# The tree is balanced on the placement's wire estimates. Clock nets with a
# pin in the narrow gaps around the queue and staging macros were routed
# around the crowded gaps, up to five times their length, and the
# registers east of them came 45 to 150 ps later than balanced. These
# gaps, all under 10 um wide, are closed to tree cells while the tree is
# built, so that clock wires only cross them.
set narrow [ord::microns_to_dbu 10.0]
set block_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set channels {}
foreach lower $block_boxes {
    foreach upper $block_boxes {
        set gap [expr {[$upper xMin] - [$lower xMax]}]
        set bottom [expr {max([$lower yMin], [$upper yMin])}]
        set top [expr {min([$lower yMax], [$upper yMax])}]
        if {$gap > 0 && $gap < $narrow && $top > $bottom} {
            lappend channels [list [$lower xMax] $bottom [$upper xMin] $top]
        }
        set gap [expr {[$upper yMin] - [$lower yMax]}]
        set left [expr {max([$lower xMin], [$upper xMin])}]
        set right [expr {min([$lower xMax], [$upper xMax])}]
        if {$gap > 0 && $gap < $narrow && $right > $left} {
            lappend channels [list $left [$lower yMax] $right [$upper yMin]]
        }
    }
}
set channel_blockages [lmap box $channels {odb::dbBlockage_create $block {*}$box}]
puts "tree: [llength $channels] gaps between blocks closed to tree cells"

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                   BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$top_tree_options

foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

# Clock gates
#
# A gate in one of those gaps, or more than 5 um from the first buffer of
# its branch, is moved against that buffer. The gates are the smallest of
# their kind, and one of the write master drove 10 um through the gap
# above the queue macros, which the router took as 57 um and which put
# its 170 registers 150 ps behind the rest.
proc in_channel {inst channels} {
    lassign [$inst getLocation] x y
    foreach box $channels {
        lassign $box left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            return 1
        }
    }
    return 0
}

set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        continue
    }
    set first_buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$first_buffer getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] gate_x gate_y
    set buffer_box [$first_buffer getBBox]
    set distance [expr {abs($gate_x - [$buffer_box xMax]) + abs($gate_y - [$buffer_box yMin])}]
    if {[in_channel $inst $channels] || $distance > [ord::microns_to_dbu 5.0]} {
        $inst setLocation [$buffer_box xMax] [$buffer_box yMin]
        incr moved_gates
    }
}
detailed_placement
puts "clock gates: $moved_gates moved against the first buffer of their branch"

# Leaf buffers: the buffers that drive register clock pins with no clock
# gate above them
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc ungated_leaves {clock} {
    set block [ord::get_db_block]
    set leaves {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set net [[$block findITerm [get_full_name $pin]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver ne "NULL" && [is_buffer $driver]} {
            dict set leaves $driver 1
        }
    }
    set ungated {}
    foreach leaf [dict keys $leaves] {
        set upstream $leaf
        while {$upstream ne "NULL" && [is_buffer $upstream]} {
            set upstream [driver_of [input_net $upstream]]
        }
        if {$upstream eq "NULL"} {
            lappend ungated $leaf
        }
    }
    return $ungated
}

# Each SRAM clock pin gets a buffer of its own, of the master of the
# nearest ungated leaf buffer, fed from a net some levels above that leaf,
# so that the SRAM is clocked ahead of the registers that write it: a stated
# lead. The SRAMs' views ask 50 ps of hold at every corner and the
# uncertainty 8 ps more, against a register's clock-to-output of 35 to 43 ps
# at FF, so at the registers' depth they took about 1,680 hold buffers. The
# lead counts at FF on the tree stage's estimates, from the mean clock
# arrival of every register that launches into the SRAM's inputs (both
# launch groups of the staging SRAMs: the gatherer's and the write master's
# read requests) to the SRAM's clock pin: at least sram_lead ps, from three
# levels up and at most six. A buffer level adds about 20 ps of lead at FF
# and 35 ps at SS, which the writes' setup at SS pays (the staging writes
# held +136.9 ps at 0.833 ns with three levels).
set sram_lead 35.0
set sram_levels_least 3
set sram_levels_most 6
proc upstream_net {leaf levels} {
    set net [input_net $leaf]
    for {set level 0} {$level < $levels} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            break
        }
        set net [input_net $driver]
    }
    return $net
}
proc rise_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\((clk|ctrl_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
# Mean clock arrival of the registers that launch into an SRAM
proc writers_arrival {macro {corner fast}} {
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    set inputs [lmap pin $inputs {expr {[get_property $pin is_clock] ? [continue] : $pin}}]
    set clock_pins [dict create]
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start direction] ne "output" && ![get_property $start is_register_clock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] {
            dict set clock_pins [get_full_name $pin] $pin
        }
    }
    set arrivals [lmap pin [dict values $clock_pins] {rise_arrival $pin $corner}]
    list [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set leaves [ungated_leaves clk]
set index 0
estimate_parasitics -placement
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest NULL
    set best Inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set macro [[$iterm getInst] getName]
    lassign [writers_arrival $macro] writers writers_mean
    # The new buffer's delay is taken as the nearest leaf's own
    set leaf_delay [expr {[rise_arrival [get_pins [$nearest getName]/Y] fast] - [rise_arrival [get_pins [$nearest getName]/A] fast]}]
    for {set levels $sram_levels_least} {$levels <= $sram_levels_most} {incr levels} {
        set net [upstream_net $nearest $levels]
        set source [driver_of $net]
        set lead [expr {$writers_mean - [rise_arrival [get_pins [$source getName]/Y] fast] - $leaf_delay}]
        if {$lead >= $sram_lead} {
            break
        }
    }
    if {$levels > $sram_levels_most} {
        set levels $sram_levels_most
        set net [upstream_net $nearest $levels]
    }
    $iterm connect $net
    set pin_name "$macro/[[$iterm getMTerm] getName]"
    set macro_box [[$iterm getInst] getBBox]
    set outward [ord::microns_to_dbu 2.0]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set outward [expr {-$outward}]
    }
    set location [list [ord::dbu_to_microns [expr {$pin_x + $outward}]] [ord::dbu_to_microns $pin_y]]
    insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [get_pins $pin_name] \
        -location $location -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
    puts [format "SRAM clock pin %s %d levels above %s: lead %.1f ps at FF over the mean of its %d writers" \
              $pin_name $levels [$nearest getName] $lead $writers]
    incr index
}
estimate_parasitics -placement
foreach iterm $sram_clock_pins {
    set macro [[$iterm getInst] getName]
    lassign [writers_arrival $macro] writers writers_mean
    set pin [get_pins $macro/[[$iterm getMTerm] getName]]
    puts [format "SRAM %s: clocked %.1f ps at FF and %.1f ps at SS ahead of the mean of its %d writers" \
              $macro [expr {$writers_mean - [rise_arrival $pin fast]}] \
              [expr {[lindex [writers_arrival $macro slow] 1] - [rise_arrival $pin slow]}] $writers]
}

# Scan chains again, by clock leaf, in the same chains as before: the core's
# flops on ports 12 to 14 and the control domain's on port 15
set control_names [dict create]
foreach cell [all_registers -clock ctrl_clk -cells] {
    dict set control_names [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set control_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[dict exists $control_names [$inst getName]]} {
        lappend control_flops $inst
    } else {
        lappend core_flops $inst
    }
}
set core_chains {}
for {set chain 12} {$chain < 15} {incr chain} {
    lappend core_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
source [file join [file dirname [info script]] scan_restitch.tcl]
scan_restitch [list [list $core_flops $core_chains] [list $control_flops {{scan_in[15] scan_out[15]}}]]
detailed_placement

# Port budgets follow the tree, so the constraints are read again with the
# tree in place.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# Control clock
#
# The tree builder hangs the control domain under the clock mux as a branch
# of clk, and gives ctrl_clk a single buffer up to the mux, so the control
# registers were clocked 70 ps ahead of the core's at the slow corner. The
# mux's clk input moves to the root of clk, behind a copy of that buffer,
# and both its clock inputs get the same chain of tree buffers until the
# two domains meet: ctrl_clk's input times the functional mode, clk's input
# the shift mode.
set mux u_ctrl_clock.u_mux
set control_input [get_pins $mux/B1]
set core_input [get_pins $mux/A1]
set mux_inst [$block findInst $mux]
lassign [$mux_inst getLocation] mux_x mux_y
set mux_location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
set first_buffer [driver_of [[$mux_inst findITerm B1] getNet]]
[$mux_inst findITerm A1] disconnect
[$mux_inst findITerm A1] connect [[$block findBTerm clk] getNet]
insert_buffer -buffer_cell [[$first_buffer getMaster] getName] -load_pins $core_input \
    -location $mux_location -buffer_name clkbuf_mux_core_0 -net_name clknet_mux_core_0
set chain_buffer BUFx4_ASAP7_75t_L
for {set step 1} {$step <= 8} {incr step} {
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ctrl_clk slow]}]
    puts [format "control clock: %d buffers, control registers %.1f ps ahead of the core's" [expr {$step - 1}] $gap]
    if {$gap < 8.0} {
        break
    }
    insert_buffer -buffer_cell $chain_buffer -load_pins $control_input -location $mux_location \
        -buffer_name clkbuf_mux_control_$step -net_name clknet_mux_control_$step
    insert_buffer -buffer_cell $chain_buffer -load_pins $core_input -location $mux_location \
        -buffer_name clkbuf_mux_core_$step -net_name clknet_mux_core_$step
}
detailed_placement
estimate_parasitics -placement

# Slice clock pins
#
# The tree builder takes each slice as one sink at its latest register (the
# view's max_clock_tree_path), so in flat timing the slices' registers came
# 27.6 ps ahead of the top's at the slow corner. The port budgets count from
# the mean arrival of all registers, and that lead cost the AXI outputs their
# margin. A lead at FF also costs hold on the slices' outputs into the
# entry merge's registers, whose setup has about 480 ps to spare: slices
# level with the top at FF took 76 to 146 hold buffers there, and slices
# 10 ps behind took none. Buffers ahead of each slice's clock pin therefore
# bring the mean of its registers, the pin's arrival and the slice's own
# mean insertion, at least 5 ps behind the top's registers at both corners.
set slice_insertion [string trim [read [open $::env(TOP_SLICE_INSERTION)]]]
set slice_insertion_fast [string trim [read [open $::env(TOP_SLICE_INSERTION_FAST)]]]
proc pin_arrival {pin_name corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin_name]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at $pin_name"
    }
    expr {($early + $late) / 2}
}
set top_mean [mean_clock_arrival clk slow]
set top_mean_fast [mean_clock_arrival clk fast]
set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "bin_slice" ? [$inst getName] : [continue]}}]
foreach slice $slices {
    set clock_pin [get_pins $slice/clk]
    lassign [[$block findITerm $slice/clk] getAvgXY] found pin_x pin_y
    set slice_box [[$block findInst $slice] getBBox]
    set outward [ord::microns_to_dbu 2.0]
    if {$pin_y - [$slice_box yMin] < [$slice_box yMax] - $pin_y} {
        set outward [expr {-$outward}]
    }
    set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns [expr {$pin_y + $outward}]]]
    for {set step 0} {$step <= 4} {incr step} {
        set gap [expr {$top_mean - [pin_arrival $slice/clk slow] - $slice_insertion}]
        set gap_fast [expr {$top_mean_fast - [pin_arrival $slice/clk fast] - $slice_insertion_fast}]
        puts [format "%s: %d clock buffers, registers %.1f ps (SS) and %.1f ps (FF) ahead of the top's" \
                  $slice $step $gap $gap_fast]
        if {($gap <= -5.0 && $gap_fast <= -5.0) || $step == 4} {
            break
        }
        insert_buffer -buffer_cell $chain_buffer -load_pins $clock_pin -location $location \
            -buffer_name clkbuf_${slice}_$step -net_name clknet_${slice}_$step
        estimate_parasitics -placement
    }
}
detailed_placement
estimate_parasitics -placement

# Branches moved for hold
#
# The tree balances every register to one latency, but some launch and
# capture pairs need a stated skew, or the repair pads their ends with hold
# buffers (scripts/class_skew.py measures each class; record 24 gives the
# figures). A group of registers is advanced by hanging it higher on the
# tree. The write master's AW and W registers, which capture the design's
# worst setup path, keep their latency, and so do the clock mux's legs.

# The net that a clock net's driver hangs from, levels up through buffers
proc ancestor_net {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            break
        }
        set net [input_net $driver]
    }
    return $net
}

# Registers' clock pins leave their leaf buffer for a copy of it that hangs
# from the net levels buffers above the leaf's own input; the copy stands
# where the leaf does. Each leaf's registers move together.
proc advance_registers {pattern levels} {
    set block [ord::get_db_block]
    set by_leaf [dict create]
    foreach pin [get_pins -of_objects [get_cells $pattern] -filter "is_register_clock == 1"] {
        set iterm [$block findITerm [get_full_name $pin]]
        dict lappend by_leaf [driver_of [$iterm getNet]] $iterm
    }
    foreach leaf [dict keys $by_leaf] {
        set iterms [dict get $by_leaf $leaf]
        set net [ancestor_net [input_net $leaf] $levels]
        set names {}
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lassign [$leaf getLocation] x y
        insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [get_pins $names] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkbuf_advance_[incr ::advanced_leaves] -net_name clknet_advance_$::advanced_leaves
        puts "[llength $iterms] registers of $pattern advanced by $levels buffers from [$leaf getName]"
    }
}
set ::advanced_leaves 0

# The AXI4-Lite inputs: in shift mode the control domain's registers are
# clocked about 30 ps (FF) after the mean of all registers, from which the
# inputs' budgets count, and the repair took five hold buffers a bit of
# write data. The registers that capture them move one buffer up, in both
# modes; their setup from the 800 ps budget has room. The rest of the
# control tree stays.
advance_registers {u_reg_block.write_data* u_reg_block.write_address* u_reg_block.read_address* u_reg_block.write_strobe*} 1
detailed_placement
estimate_parasitics -placement

# The coverage engine's step registers copy the s2 stage's registers with no
# logic between, each group behind a clock gate of its own. Balanced to one
# latency these 230 copies keep about 10 ps of hold at FF, and a few ps of
# skew against them took 181 hold buffers on one layout. The step registers'
# gate hangs one buffer higher, so that they are clocked ahead of the s2
# stage; their own copies into the result registers are few.
set step_gate [[ord::get_db_block] findInst u_coverage_engine.u_gate_st_static.u_icg]
set step_clock [$step_gate findITerm CLK]
set step_net [input_net [driver_of [$step_clock getNet]]]
$step_clock disconnect
$step_clock connect $step_net
puts "step registers' clock gate moved to [$step_net getName]"
estimate_parasitics -placement

# Repair at both corners. Hold keeps a margin of 11 ps, the margin that the
# later stages keep too, so that they find little left to mend; only the
# ends under it are padded. The margin is at least 10 ps and at least the
# gap between the flow's hold figures and the sign-off's (up to 6.7 ps on a
# trial layout, on control-domain ends in shift mode) plus release 2.0's
# floor of 1.1 ps, and above release 2.0's flat figure of 10.1 ps in
# functional mode, which the flow's own figure sets. Setup keeps 15 ps,
# since the sign-off reads the top's worst port path a few ps from the flow
# and flat timing reads it from the mean over the slices' registers too.
repair_design -slew_margin 20 {*}$top_repair_design_options
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 11 {*}$hold_repair_options
detailed_placement
check_placement

write_db $::env(TOP_OUT)/cts.odb
write_def $::env(TOP_OUT)/cts.def

# reports
estimate_parasitics -placement
set reports $::env(TOP_OUT)/reports
file mkdir $reports
report_clock_skew
report_clock_skew -hold
report_worst_slack -max -digits 1 > $reports/cts_wns.rpt
report_worst_slack -min -digits 1 > $reports/cts_hold.rpt
report_tns -max -digits 1 > $reports/cts_tns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_design_area
