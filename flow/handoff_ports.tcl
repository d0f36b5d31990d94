# Worst setup and hold slack at every port, shared by the hand-off sessions

# A port's slack is that of the worst path through it, which for an input
# is the worst path from it and for an output the worst path to it. A port
# held by case analysis reads 0 and is written as untimed.
proc port_slack {port side} {
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return "-"
    }

    # An input that drives nothing, or one held constant, still reads a slack
    if {$slack <= 0 && ![llength [find_timing_paths -through $port -path_delay $side]]} {
        return "-"
    }
    return [format %.1f $slack]
}

# Ports held by case analysis; the router's timer has no simulation values
# to ask, and there every port counts as switching.
proc port_is_constant {port} {
    if {[info commands sta::pin_sim_logic_value] eq ""} {
        return 0
    }
    expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}}
}

proc write_port_slacks {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports [lsort -dictionary -unique [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
    set out [open $file w]
    puts $out "port\tdirection\tsetup_ps\thold_ps"
    set timed 0
    foreach name $ports {
        if {$name in $clock_ports} {
            continue
        }
        set port [get_ports $name]
        if {[port_is_constant $port]} {
            puts $out "$name\t[get_property $port direction]\t-\t-"
            continue
        }
        set setup [port_slack $port max]
        set hold [port_slack $port min]
        if {$setup ne "-" || $hold ne "-"} {
            incr timed
        }
        puts $out "$name\t[get_property $port direction]\t$setup\t$hold"
    }
    close $out
    puts "port slacks: [llength $ports] ports, $timed timed, in $file"
}

# Worst slacks of the whole design
proc report_design_slacks {} {
    puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps, setup tns %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
