# Slice ECO on the routed database: repair on extracted wires and an
# incremental route of the nets it touched

set eco_repair_options {}
set ::clock_tree_built 1
source [file join [file dirname [info script]] slice_setup.tcl]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set eco_corners {slow fast}
source [file join [file dirname [info script]] eco_steps.tcl]
set out $::env(FLOW_OUT_DIR)

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Estimates against extraction
#
# The clock tree stage repairs on placement estimates and the route stage on
# global routes. Both are read at every end and held against the extracted
# wires, so that their hold margins can follow the gap.
set placement_slacks [estimated_slacks -placement]
set global_route_slacks [estimated_slacks -global_routing]
extract_corners $out/eco_routed.spef
set extracted_slacks [endpoint_slacks]
report_gap placement $placement_slacks $extracted_slacks
report_gap global_route $global_route_slacks $extracted_slacks
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the extracted wires
#
# Nets that the repair changes are priced from their global routes until
# the next extraction.
record_layout
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 5 -cap_margin 5
read_constraints
repair_timing -setup -setup_margin 10 {*}$eco_repair_options

# Hold keeps 10 ps, because flat timing of the top reads hold inside the
# slice a few picoseconds worse than the slice alone. Only the ends under
# it are padded.
repair_timing -hold -hold_margin 10 {*}$eco_repair_options {*}$hold_repair_options
legalize_changed
destroy_touched_wires
global_route -end_incremental

# Incremental route
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1 \
    -output_drc $out/eco_drc.rpt
save_stage eco

# Reports on a fresh extraction
extract_corners $out/eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
set drc_report [open $out/eco_drc.rpt]
puts "router violations [regexp -all {violation type:} [read $drc_report]]"
close $drc_report
report_design_area
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators
