# Constraints of one level, mode and corner as the final layout applies them,
# with every port delay that counts from a register's clock pin resolved to
# a number against the clock port

source [file join [file dirname [info script]] handoff_ports.tcl]
set_thread_count $::env(HANDOFF_THREADS)
set level $::env(HANDOFF_LEVEL)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the mean clock arrival of the built tree. The
# parasitics are read again after the constraints, because a port load set
# after read_spef is not timed until then.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_design_slacks
write_port_slacks $::env(HANDOFF_PORTS)

set written $::env(HANDOFF_OUT).written
write_sdc -no_timestamp -digits 6 $written

# write_sdc keeps its own time unit, found from the first clock's period
set source [open $written]
set text [read $source]
close $source
set text [string map [list "\\\n" " "] $text]
set first [lindex [all_clocks] 0]
if {![regexp -line "^create_clock -name [get_name $first] -period (\\S+)" $text -> period]} {
    error "no period of [get_name $first] in $written"
}
set unit [expr {$period / [get_property $first period]}]

# Clock arrival at a register's clock pin, early and late, in the session's unit
proc clock_arrival {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# The timer takes the late arrival at the reference pin for a -max delay and
# the early one for a -min delay, on inputs and outputs alike. An input
# delay counts after that arrival and an output delay before it.
set resolved {}
set count 0
foreach line [split $text "\n"] {
    if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> command kind value options reference rest]} {
        lappend resolved $line
        continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
        error "no clock in: $line"
    }
    set edge [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}]
    if {![info exists shown($reference)]} {
        set shown($reference) 1
        report_arrival -digits 1 [get_pins $reference]
    }
    lassign [clock_arrival [get_pins $reference] $edge] early late
    set sides [expr {[string match "*-max*" $options] ? "max" : [string match "*-min*" $options] ? "min" : "min max"}]
    set options [string map {" -max" "" " -min" ""} $options]
    foreach side $sides {
        set arrival [expr {$side eq "max" ? $late : $early}]
        if {$kind eq "input"} {
            set number [expr {$value + $arrival * $unit}]
        } else {
            set number [expr {$value - $arrival * $unit}]
        }
        lappend resolved [format "%s %.6f %s -%s %s" $command $number $options $side $rest]
        incr count
    }
}

set corner $::env(HANDOFF_CORNER)
set out [open $::env(HANDOFF_OUT) w]
puts $out "# $level, mode $::env(HANDOFF_MODE), $corner corner ($::env(HANDOFF_SIGNOFF_CORNER)), as applied at the final layout"
puts $out "# Port delays that the constraints count from a register's clock pin are counted from the clock port"
puts $out "# here, with that pin's clock arrival at this corner added, so each corner has its own file."
if {[sta::time_sta_ui 1e-12] == 1.0 && [sta::capacitance_sta_ui 1e-15] == 1.0} {
    puts $out "set_units -time ps -capacitance fF"
}
puts $out [join $resolved "\n"]
close $out
file delete $written
puts "resolved $count port delays into $::env(HANDOFF_OUT)"
