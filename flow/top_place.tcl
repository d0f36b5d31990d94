# Top placement: scan chains, timing-driven global placement, repair and legal
# placement

source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(TOP_OUT)/floorplan.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set top_stage place
set top_repair_design_options {}
foreach hook $::env(TOP_HOOKS) {
    source $hook
}

# first placement, for the chains
#
# At a density of 0.6 the write master kept to its 26 um strip east of the
# staging column and its port and beat paths missed by 41 ps after routing;
# at 0.5 the deep compare chains of the chunk allocator spread out and missed
# by 70 ps. 0.55 came within 4 ps of closure before the ECO.
set place_density 0.55
global_placement -skip_io -density $place_density

# The top's four chains run on scan ports 12 to 15. The control domain's
# flops take chain 15 alone: in shift its clock comes through the clock mux,
# on a branch of its own, so a chain that changed domain would need a lockup
# latch at each change.
set control_flops [lmap cell [all_registers -clock ctrl_clk -cells] {sta::sta_to_db_inst $cell}]
set control_names [dict create]
foreach inst $control_flops {
    dict set control_names [$inst getName] 1
}
set core_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $control_names [$inst getName]]} {
        lappend core_flops $inst
    }
}

set scan_members $core_flops
set scan_chains {}
for {set chain 12} {$chain < 15} {incr chain} {
    lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
source [file join [file dirname [info script]] scan_stitch.tcl]

set scan_members $control_flops
set scan_chains [list {scan_in[15] scan_out[15]}]
source [file join [file dirname [info script]] scan_stitch.tcl]
unset scan_members

# The slices' own chains reach scan ports 0 to 11 through the RTL, three a
# slice.

# timing-driven placement
#
# Left to itself the placer also buffers and sizes while it weights the
# nets (357 um2, about 3,800 buffers, of which the setup repair after it
# took 1,029 out again). Here it only weights the nets by slack, and the
# repairs after it buffer where a limit or a path asks.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
estimate_parasitics -placement

# Every port that switches gets a buffer of its own. The scan enable reaches
# every flop, so its net is buffered too, with slew in hand.
buffer_ports
repair_design -slew_margin 20 {*}$top_repair_design_options
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set reports $::env(TOP_OUT)/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -max -digits 1 > $reports/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_design_area > $reports/place_area.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

write_db $::env(TOP_OUT)/place.odb
write_def $::env(TOP_OUT)/place.def
write_verilog $::env(TOP_OUT)/place.v
