# Slice routing: global route, repair on its wires, and the detailed route
# on M2 to M6

set ::clock_tree_built 1
source [file join [file dirname [info script]] slice_setup.tcl]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Global route
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(FLOW_OUT_DIR)/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes, at both corners
global_route -start_incremental
repair_design

# Scan enable and test mode are held constant in both modes, so repair passes
# their buffer trees by, though sign-off still holds those nets to the slew
# limit. Their cases are lifted while the trees are repaired, with a margin
# for the detailed routes, and the constraints are read again after.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 10 {*}$hold_repair_options
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1 \
    -output_drc $::env(FLOW_OUT_DIR)/route_drc.rpt
save_stage route

# Reports
set drc_report [open $::env(FLOW_OUT_DIR)/route_drc.rpt]
puts "router violations [regexp -all {violation type:} [read $drc_report]]"
close $drc_report
report_design_area
