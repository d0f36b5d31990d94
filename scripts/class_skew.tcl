# Clock latencies and skew of the top's hold paths, one line an end, for
# scripts/class_skew.py: at one corner (a session each, since with several
# corners loaded latencies mix), in functional and in shift mode, the four
# worst hold paths into every register, macro and port end, with the
# launching
# clock latency (the arrival at the launching clock pin, or for an input
# port the latency of its reference register), its capturing clock latency,
# the slack, and the hold buffers on the path and their delay. An end with
# several launching groups thus shows the worst few, not only the worst.
#
# It refuses a database without a clock tree: the clock port must drive
# buffers, not the registers.
#
# SKEW_DB          database of a stage after the tree (cts, route, eco, final)
# SKEW_PARASITICS  a SPEF, or 'placement' or 'global_routing' for estimates (the
#                  latter routes a database that has no global routes)
# SKEW_CORNER      slow or fast
# SKEW_LIBS        the Liberty files of that corner
# SKEW_SDC_FUNC, SKEW_SDC_SHIFT, SKEW_OUT, SKEW_THREADS, and PLATFORM_DIR and
# SKEW_HOOKS (the flow's hook scripts) for estimates

set corner $::env(SKEW_CORNER)
set_thread_count [expr {[info exists ::env(SKEW_THREADS)] ? $::env(SKEW_THREADS) : 4}]
define_corners $corner
foreach lib $::env(SKEW_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(SKEW_DB)

# No tree, no figures: before the tree the clock port's net reaches every
# register's clock pin.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set buffer_loads 0
set other_loads 0
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffer_loads
    } else {
        incr other_loads
    }
}
if {$buffer_loads == 0 || $other_loads > 8} {
    puts stderr "class_skew: $::env(SKEW_DB) has no clock tree: the clock port drives $buffer_loads buffers and $other_loads other pins"
    exit 1
}

set ::clock_tree_built 1
set modes {func shift}
read_sdc -mode func $::env(SKEW_SDC_FUNC)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_$corner -mode shift -liberty $::env(SKEW_LIBS)
read_sdc -mode shift $::env(SKEW_SDC_SHIFT)
set_propagated_clock [all_clocks]
set_mode func

# Estimates take the flow's wire values: the platform's, M5 for clocks,
# and whatever the flow's hooks (SKEW_HOOKS) set after them, as the stages do
if {$::env(SKEW_PARASITICS) in {placement global_routing}} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[info exists ::env(SKEW_HOOKS)]} {
        foreach hook $::env(SKEW_HOOKS) {
            source $hook
        }
    }
}

proc read_parasitics {scene} {
    set source $::env(SKEW_PARASITICS)
    if {$source eq "placement"} {
        estimate_parasitics -placement
    } elseif {$source eq "global_routing"} {
        # A database of the tree stage holds no routes: they are made here
        # with the route stage's layers and adjustment, as that stage does.
        if {![info exists ::skew_routed]} {
            set_routing_layers -signal M2-M7 -clock M4-M7
            set_global_routing_layer_adjustment M2-M7 0.25
            global_route -congestion_iterations 100 -allow_congestion
            set ::skew_routed 1
        }
        estimate_parasitics -global_routing
    } else {
        read_spef -corner $scene $source
    }
}
read_parasitics $corner
set_mode shift
read_parasitics shift_$corner
set_mode func

# Port budgets follow the tree, so the constraints are read again
read_sdc -mode func $::env(SKEW_SDC_FUNC)
set_propagated_clock [all_clocks]
set_mode shift
read_sdc -mode shift $::env(SKEW_SDC_SHIFT)
set_propagated_clock [all_clocks]
set_mode func

# Latency of the active rising edge at a clock pin, the mean of early and
# late, from the arrival report
proc clock_latency {pin scene} {
    global latency_cache
    set name [get_full_name $pin]
    if {[info exists latency_cache($scene,$name)]} {
        return $latency_cache($scene,$name)
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set value -
    foreach line [split $text "\n"] {
        if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            set value [format %.1f [expr {($early + $late) / 2.0}]]
            break
        }
    }
    set latency_cache($scene,$name) $value
    return $value
}

proc launch_latency {start first_point scene} {
    global clock_pin_cache
    if {[get_property $start direction] ne "output" || [string first / [get_full_name $start]] < 0} {
        return [format %.1f [get_property $first_point arrival]]
    }
    set cell [get_cells -of_objects $start]
    set cell_name [get_full_name $cell]
    if {![info exists clock_pin_cache($cell_name)]} {
        set clock_pin ""
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                set clock_pin $pin
                break
            }
        }
        set clock_pin_cache($cell_name) $clock_pin
    }
    if {$clock_pin_cache($cell_name) eq ""} {
        return -
    }
    clock_latency $clock_pin_cache($cell_name) $scene
}

proc name_of {object} {
    if {$object eq "" || $object eq "NULL"} {
        return "-"
    }
    get_full_name $object
}

set out [open $::env(SKEW_OUT) w]
puts $out "# class_skew corner $corner parasitics $::env(SKEW_PARASITICS) db $::env(SKEW_DB)"
puts $out "# scene mode slack start end start_clock end_clock launch_latency capture_latency hold_delay hold_buffers"
set count 0
foreach mode $modes {
    set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
    set_mode $mode
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                   -endpoint_path_count 4 -unique_paths_to_endpoint]
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack > 1e6} {
            continue
        }
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        set points [get_property $path points]
        # The launching latency is the arrival at the launching instance's
        # clock pin, or for a port the first point's arrival (its input
        # delay, 0 ps for every hold path, on the reference latency); the
        # capturing latency is the arrival at the end's clock pin. A slice
        # counts at its clock pin, without its own insertion.
        set launch [launch_latency $start [lindex $points 0] $scene]
        set capture_pin [get_property $path endpoint_clock_pin]
        set capture [expr {$capture_pin eq "" || $capture_pin eq "NULL" ? "-" : [clock_latency $capture_pin $scene]}]
        set buffers {}
        set hold_delay 0.0
        set previous ""
        foreach point $points {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set pin_name [get_full_name $pin]
            if {[regexp {^((hold|eco_hold_)\d+)/Y$} $pin_name -> buffer] && $previous ne ""} {
                lappend buffers $buffer
                set hold_delay [expr {$hold_delay + $arrival - $previous}]
            }
            set previous $arrival
        }
        puts $out [join [list $scene $mode [format %.1f $slack] [name_of $start] [name_of $end] \
            [name_of $start_clock] [name_of $end_clock] $launch $capture [format %.1f $hold_delay] \
            [expr {[llength $buffers] ? [join $buffers ,] : "-"}]] " "]
        incr count
    }
}
close $out
puts "class_skew: $count hold ends at $corner written to $::env(SKEW_OUT)"
