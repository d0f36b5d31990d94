# Flat timing of the binner and its slices in one mode at one corner
source [file join [file dirname [info script]] timing_session.tcl]

# Whole design
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
if {$setup < 0} {
    miss [format "setup slack %.1f ps" [sta::time_sta_ui $setup]]
}
if {$hold < 0} {
    miss [format "hold slack %.1f ps" [sta::time_sta_ui $hold]]
}

# The wire cycle of the five-cycle bound: crossbar output registers to each
# slice's port registers
if {$mode eq "func"} {
    set crossbar [get_cells -quiet u_crossbar.*]
    puts "crossbar registers: [llength $crossbar]"
    if {![llength $crossbar]} {
        miss "no crossbar registers (u_crossbar.*) in the top"
        verdict $check_name
    }
    foreach block $blocks {
        set through [get_pins -quiet $block/upd_*]
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set paths [find_timing_paths -from $crossbar -through $through -path_delay $side -sort_by_slack]
            if {![llength $paths]} {
                miss "no $check path from the crossbar into $block"
                continue
            }
            set path [lindex $paths 0]
            set slack [sta::time_sta_ui [$path slack]]
            puts [format "crossbar to %s: %s slack %.1f ps at %s" $block $check $slack [get_full_name [$path pin]]]
            if {$slack < 0} {
                miss [format "crossbar to %s %s slack %.1f ps" $block $check $slack]
            }
        }
        report_checks -from $crossbar -through $through -path_delay max -digits 1
    }
}

verdict $check_name
