# Setup slack of every end under a threshold at a saved stage of the top or
# the slice, written as rows like those of sign-off's timing table, so that
# scripts/slack_list.py groups them: slack max setup 0 SLACK_NS END START.
# Run with make run-top SCRIPT=scripts/stage_slacks.tcl TOP_STAGE=cts
# (or make run-slice STAGE=cts); STAGE_SLACKS_OUT names the file, and
# STAGE_SLACKS_UNDER the threshold in ps (default 60).

# The port budgets count from the built tree's mean arrival; before the tree
# (STAGE_SLACKS_IDEAL=1) they count from the ideal clock
if {![info exists ::env(STAGE_SLACKS_IDEAL)] || !$::env(STAGE_SLACKS_IDEAL)} {
    set ::clock_tree_built 1
}
if {[info exists ::env(TOP_IN_DB)]} {
    source [file join [file dirname [info script]] .. flow top_setup.tcl]
    read_db $::env(TOP_IN_DB)
    read_sdc $::env(TOP_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
} else {
    source [file join [file dirname [info script]] .. flow slice_setup.tcl]
}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
if {[llength [[ord::get_db_block] getNets]] > 0 && [catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
}
set under [expr {[info exists ::env(STAGE_SLACKS_UNDER)] ? $::env(STAGE_SLACKS_UNDER) : 60}]
set out [open $::env(STAGE_SLACKS_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max $under] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $out [format "slack\tmax\tsetup\t0\t%.6f\t%s\t%s" [expr {$slack / 1000.0}] $end $start]
    incr count
}
close $out
puts "stage_slacks: $count ends under $under ps written to $::env(STAGE_SLACKS_OUT)"
report_worst_slack -max
