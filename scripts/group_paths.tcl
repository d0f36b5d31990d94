# The worst path of each group that scripts/slack_list.py wrote (its tab
# rows, in GROUP_PATHS_IN: level, start bus, end bus, ends, worst), reported
# in full at a saved stage of the top, with input pins, so that each path's
# cell and wire delays can be told apart. Run with
#   make run-top SCRIPT=scripts/group_paths.tcl TOP_STAGE=final \
#     GROUP_PATHS_IN=groups.tsv GROUP_PATHS_OUT=paths.rpt
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow top_setup.tcl]
read_db $::env(TOP_IN_DB)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(GROUP_PATHS_SPEF)]} {
    read_spef $::env(GROUP_PATHS_SPEF)
} else {
    estimate_parasitics -global_routing
}

proc pattern_of {name} {
    # a bus of slack_list.py back to a pattern of pins or ports
    return [string map {"[*]" "\\[*\\]"} $name]
}

set handle [open $::env(GROUP_PATHS_IN)]
set out $::env(GROUP_PATHS_OUT)
file delete $out
foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] != 5} { continue }
    lassign $fields level start end count worst
    if {$level ne "top"} { continue }
    set from [get_ports -quiet [pattern_of $start]]
    if {[llength $from] == 0} {
        set from [get_cells -quiet [pattern_of $start]*]
    }
    set to [get_pins -quiet [pattern_of $end]*/D]
    if {[llength $to] == 0} { set to [get_pins -quiet [pattern_of $end]/ENA] }
    if {[llength $to] == 0} { set to [get_pins -quiet [pattern_of $end]*/*] }
    if {[llength $to] == 0} { set to [get_ports -quiet [pattern_of $end]] }
    if {[llength $from] == 0 || [llength $to] == 0} {
        puts "group_paths: no pins for $start -> $end"
        continue
    }
    with_output_to_variable text {
        report_checks -path_delay max -from $from -to $to -fields {input_pins fanout} -digits 1
    }
    set file [open $out a]
    puts $file "=== $start -> $end ($count ends, worst $worst ps)"
    puts $file $text
    close $file
}
close $handle
puts "group_paths: written $out"
