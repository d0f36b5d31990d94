# Slew at every pin of the clock network against the SDC's clock-path
# limits, in one mode at one corner

# Clock-path limits as the constraints set them, by clock name
set clock_limits {}
rename set_max_transition clock_slew_set_max_transition
proc set_max_transition {args} {
    set words [lsearch -all -inline -not -glob $args -*]
    if {"-clock_path" in $args && [llength $words] == 2} {
        lassign $words limit objects
        foreach clock [get_clocks -quiet $objects] {
            dict set ::clock_limits [get_name $clock] $limit
        }
    }
    uplevel 1 [list clock_slew_set_max_transition {*}$args]
}

source [file join [file dirname [info script]] timing_session.tcl]

# Pins of the cells, not the blocks' own ports, whose cells are timed inside
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[file dirname [get_full_name $pin]] in $blocks} {
        continue
    }
    if {[sta::is_clock $pin]} {
        lappend clock_pins $pin
    }
}
puts "clock network pins: [llength $clock_pins]"
if {![llength $clock_pins]} {
    miss "no pin of a clock network found"
    verdict $check_name
}

# Worst slew of each clock, and every pin over its limit
set worst {}
set over 0
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slew [get_full_name $pin]]
        }
        if {[dict exists $clock_limits $name] && $slew > [dict get $clock_limits $name]} {
            incr over
            if {$over <= 20} {
                puts [format "over: %s %.1f ps, limit %g (%s)" [get_full_name $pin] $slew [dict get $clock_limits $name] $name]
            }
        }
    }
}
dict for {name found} $worst {
    lassign $found slew pin
    set limit [expr {[dict exists $clock_limits $name] ? [dict get $clock_limits $name] : "none"}]
    puts [format "clock %s: worst slew %.1f ps at %s, clock-path limit %s" $name $slew $pin $limit]
}
if {$over} {
    miss "$over clock network pins over their clock-path slew limit"
}
if {![dict size $clock_limits]} {
    puts "the constraints set no clock-path slew limit, so nothing is held to one"
}

verdict $check_name
