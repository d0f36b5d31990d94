# Top global route, with the congestion report and the routes for the picture

source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(TOP_OUT)/place.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set top_stage groute
foreach hook $::env(TOP_HOOKS) {
    source $hook
}

# Signals use M2 to M7, within the specification's M1 to M7. M1 holds the cell
# pins and rails, and M8 and M9 carry the supply mesh alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set reports $::env(TOP_OUT)/reports
file mkdir $reports
file delete $reports/groute_congestion.rpt
global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -congestion_iterations 100 -verbose

# Overflow over the staging column, from the gcells of the congestion report
set column {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set box [$inst getBBox]
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        if {$column eq ""} {
            set column $corners
        } else {
            lassign $column x0 y0 x1 y1
            lassign $corners a0 b0 a1 b1
            set column [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
    }
}
lassign $column x0 y0 x1 y1
set everywhere 0
set over_column 0
set lines {}
if {[file exists $reports/groute_congestion.rpt]} {
    set report [open $reports/groute_congestion.rpt]
    set lines [split [read $report] "\n"]
    close $report
}
foreach line $lines {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> a0 b0 a1 b1]} {
        incr everywhere
        if {$a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1} {
            incr over_column
        }
    }
}
set summary [open $reports/groute_staging.rpt w]
puts $summary "staging column: $column um"
puts $summary "gcells over capacity: $everywhere"
puts $summary "gcells over capacity over the staging column: $over_column"
close $summary
puts "groute: $over_column of $everywhere gcells over capacity lie over the staging column"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_wns.rpt
report_tns -max -digits 1 > $reports/groute_tns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/groute_setup.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_global_route_segments $::env(TOP_OUT)/groute.segments
write_guides $::env(TOP_OUT)/groute.guide
write_db $::env(TOP_OUT)/groute.odb
write_def $::env(TOP_OUT)/groute.def
