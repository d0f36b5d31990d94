# Top routing: global route with no overflow, repair on its wires at both
# corners, antenna repair, and the detailed route on M2 to M7

source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(TOP_OUT)/cts.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_DONT_USE)
set top_stage route
set top_repair_design_options {}
set hold_repair_options {}
foreach hook $::env(TOP_HOOKS) {
    source $hook
}

# Signals use M2 to M7, within the specification's M1 to M7. M1 holds the
# cell pins and rails, and M8 and M9 carry the supply mesh alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route. Overflow stops the stage.
set reports $::env(TOP_OUT)/reports
file mkdir $reports
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes, at both corners, with the tree stage's
# margins
global_route -start_incremental
repair_design -slew_margin 20 {*}$top_repair_design_options

# Scan enable and test mode are held constant in both modes, so repair
# passes the nets of their buffer trees by, though sign-off holds them to
# the slew limit: a branch of the scan enable's tree into the coverage
# engine reached 324.8 ps against 320 at SS on a trial layout. Their cases
# are lifted while those trees are repaired.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 {*}$top_repair_design_options
read_sdc -mode func $::env(TOP_SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 11 {*}$hold_repair_options
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Antennas, by the technology LEF's rules
repair_antennas
check_placement

# Detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Shift mode joins the repair at the fast corner. Its input budgets count
# from the mean arrival over both domains, which the control registers'
# inputs missed by 4 ps of hold while functional mode met.
set_mode shift
define_scene shift_fast -mode shift -liberty $::env(TOP_LIBS_FAST)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
set_propagated_clock [all_clocks]
set_mode func

# Repair on the extracted wires, where the tools give a step that routes
# and extracts the changes again. The estimates of the global routes left
# the coverage engine's products 8 ps short once extracted. Margins as the
# ECO's.
if {[info commands top_repair_routed] ne ""} {
    top_repair_routed 12 11
} else {
    puts "route: the tools give no repair on extracted wires"
}
check_antennas -report_file $reports/route_antenna.rpt
drt::check_drc -output_file $reports/route_drc.rpt

write_db $::env(TOP_OUT)/route.odb
write_def $::env(TOP_OUT)/route.def

# reports
set drc_report [open $reports/route_drc.rpt]
puts "router violations [regexp -all {violation type:} [read $drc_report]]"
close $drc_report
report_design_area
