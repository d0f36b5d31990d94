# Top ECO on the routed database: repair on extracted wires at both corners
# and in shift mode, and an incremental route of the nets it touched

source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(TOP_OUT)/route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set top_stage eco
set top_repair_design_options {}
set eco_repair_options {}
set hold_repair_options {}
foreach hook $::env(TOP_HOOKS) {
    source $hook
}
set eco_corners {slow fast}
source [file join [file dirname [info script]] eco_steps.tcl]
set reports $::env(TOP_OUT)/reports
file mkdir $reports

proc read_constraints {} {
    set_mode func
    read_sdc -mode func $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
}

# Estimates against extraction, in functional mode
set placement_slacks [estimated_slacks -placement]
set global_route_slacks [estimated_slacks -global_routing]
extract_corners $::env(TOP_OUT)/eco_routed.spef
set extracted_slacks [endpoint_slacks]
report_gap placement $placement_slacks $extracted_slacks
report_gap global_route $global_route_slacks $extracted_slacks
report_worst_slack -max
report_worst_slack -min
report_tns

# Shift mode joins the hold repair at the fast corner, as in the route stage
set_mode shift
define_scene shift_fast -mode shift -liberty $::env(TOP_LIBS_FAST)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
set_propagated_clock [all_clocks]
read_spef -corner shift_fast $::env(TOP_OUT)/eco_routed.spef
set_mode func
lappend eco_corners shift_fast

# Repair on the extracted wires
#
# Nets that the repair changes are priced from their global routes until
# the next extraction.
record_layout
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5 {*}$top_repair_design_options

# The scan enable's and test mode's trees, with their cases lifted, as in
# the route stage
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 5 -cap_margin 5 {*}$top_repair_design_options
read_constraints
# The margins of the earlier stages, setup's a little less: this repair
# reads the extraction itself. Hold repair keeps the same setup margin, so
# that it puts no buffer on a late input's path, such as m_axi_wready's into
# the W register, to raise an end that already meets hold.
repair_timing -setup -setup_margin 12 {*}$eco_repair_options
repair_timing -hold -setup_margin 12 -hold_margin 11 {*}$eco_repair_options {*}$hold_repair_options

# Paths from the control clock into the core clock read up to 3 ps better
# here, with both corners in one session, than in sign-off, which times one
# corner at a time: the register block's copy into the frame control met by
# 0.3 ps here and missed by 2.4 ps there, after the reroute below had taken
# 7.5 ps from it. Each such end that keeps less than 10 ps of hold ahead of
# the reroute gets one buffer before its pin, where its setup slack allows.
# A wider hold margin for the whole repair put buffers on the AXI4 ports'
# narrow windows and on the chunk allocator's inputs instead.
set control_ends 0
foreach end [find_timing_paths -path_delay min -from [get_clocks ctrl_clk] -to [get_clocks clk] \
                 -slack_max 10 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set late [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {[llength $late] == 0 || [get_property [lindex $late 0] slack] < 40} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -buffer_name eco_hold_$control_ends -net_name eco_hold_net_$control_ends
    incr control_ends
}
puts "control clock ends buffered: $control_ends"
legalize_changed
destroy_touched_wires
global_route -end_incremental

# Incremental route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt
drt::check_drc -output_file $reports/eco_drc.rpt
write_db $::env(TOP_OUT)/eco.odb
write_def $::env(TOP_OUT)/eco.def

# Reports on a fresh extraction
extract_corners $::env(TOP_OUT)/eco.spef
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
}
report_checks -path_delay min -scenes shift_fast -format slack_only
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
set drc_report [open $reports/eco_drc.rpt]
puts "router violations [regexp -all {violation type:} [read $drc_report]]"
close $drc_report
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
