# Slack on each side of every slice port in the flat timing of the binner
source [file join [file dirname [info script]] timing_session.tcl]

# The slice's budgets, in ps, as its own constraints set them: their lines
# are evaluated against the core period that this session's constraints use
source [file join [file dirname [info script]] .. constraints period.tcl]
set slice_sdc $::env(TIMING_SLICE_SDC)
set handle [open $slice_sdc]
set text [read $handle]
close $handle
set budget_interp [interp create -safe]
$budget_interp eval [list set clk_period $clk_period]
foreach line [split $text "\n"] {
    if {[regexp {^set slice_(input|output)_max } $line]} {
        $budget_interp eval $line
    }
}
foreach name {input_max output_max} {
    if {[catch {$budget_interp eval [list set slice_$name]} value]} {
        miss "$slice_sdc sets no slice_$name"
        verdict $check_name
    }
    set budget($name) $value
}
foreach {name pattern} {
    setup_uncertainty {set_clock_uncertainty\s+-setup\s+([0-9.]+)}
    hold_uncertainty {set_clock_uncertainty\s+-hold\s+([0-9.]+)}
} {
    if {![regexp $pattern $text -> value]} {
        miss "$slice_sdc sets no $name"
        verdict $check_name
    }
    set budget($name) $value
}
set period [expr {[sta::time_sta_ui [[lindex [all_clocks] 0] period]]}]
puts [format "slice budgets from %s: input %s ps, output %s ps, uncertainty %s and %s ps, period %.1f ps" \
    $slice_sdc $budget(input_max) $budget(output_max) $budget(setup_uncertainty) $budget(hold_uncertainty) $period]

# Port groups as the slice's constraints arrange them
set groups {
    reset      in  {rst_n}
    updates    in  {upd_valid upd_buffer upd_index[*] upd_slot[*]}
    commands   in  {cmd_valid cmd_op[*] cmd_buffer cmd_tag[*]}
    grants     in  {chunk_gnt chunk_gnt_index[*]}
    word_ready in  {word_ready}
    scan_in    in  {scan_in[*]}
    status     out {buffer_free[*] busy}
    requests   out {chunk_req}
    words      out {word_valid word_data[*]}
    scan_out   out {scan_out[*]}
}

# The budgets count from the mean clock arrival at each slice's registers,
# midway between early and late, so that is measured here in the flat design.
proc rise_latency {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\S+ \^ \(clock prop\)} [$path tag]]} {
            set time [sta::time_sta_ui [$path arrival]]
            if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
                set found $time
            }
        }
    }
    $paths finish
    return $found
}

foreach block $blocks {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![string match "$block/*" $name]} {
            continue
        }
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set early [rise_latency $pin min]
        set late [rise_latency $pin max]
        if {$early eq "" || $late eq ""} {
            continue
        }
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} {
        miss "no clocked registers in $block"
        continue
    }
    set reference($block) [expr {$sum / $count}]
    puts [format "clock %s: mean arrival %.1f ps over %d registers" $block $reference($block) $count]
}
if {[llength $misses]} {
    verdict $check_name
}

# The boundary point of a path: the first cell pin inside the slice on the
# way in, the last one on the way out
proc boundary_arrival {path_end block direction} {
    set found ""
    foreach point [$path_end points] {
        set inside [string match "$block/*" [get_full_name [$point pin]]]
        if {$direction eq "in" && $inside} {
            return [sta::time_sta_ui [$point arrival]]
        }
        if {$direction eq "out" && $inside} {
            set found [sta::time_sta_ui [$point arrival]]
        }
    }
    return $found
}

# Top side and slice side of the worst path through each port pin. The flat
# slack is their sum, and the uncertainty counts on the slice's side, as in
# its own constraints.
set report [open $::env(TIMING_OUT) w]
puts $report "mode,corner,slice,group,direction,check,pins,top_ps,slice_ps,flat_ps,worst_pin"
foreach block $blocks {
    set base $reference($block)
    foreach {group direction patterns} $groups {
        set pins {}
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $block/$pattern] {
                lappend pins $pin
            }
        }
        if {![llength $pins]} {
            miss "$block has no pins of group $group"
            continue
        }
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set worst_top ""
            set worst_slice ""
            set worst_flat ""
            set worst_pin ""
            set timed 0
            foreach pin $pins {
                set path_end [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1] 0]
                if {$path_end eq "" || [$path_end is_unconstrained]} {
                    continue
                }
                set arrival [boundary_arrival $path_end $block $direction]
                if {$arrival eq ""} {
                    continue
                }
                set flat [sta::time_sta_ui [$path_end slack]]
                if {$direction eq "in"} {
                    set top [expr {$side eq "max" ? $base + $budget(input_max) - $arrival : $arrival - $base}]
                    set slice [expr {$flat - $top}]
                } else {
                    set slice [expr {$side eq "max" ? $base + $period - $budget(output_max) - $budget(setup_uncertainty) - $arrival \
                        : $arrival - $base - $budget(hold_uncertainty)}]
                    set top [expr {$flat - $slice}]
                }
                incr timed
                if {$worst_top eq "" || $top < $worst_top} {
                    set worst_top $top
                }
                if {$worst_slice eq "" || $slice < $worst_slice} {
                    set worst_slice $slice
                }
                if {$worst_flat eq "" || $flat < $worst_flat} {
                    set worst_flat $flat
                    set worst_pin [get_full_name $pin]
                }
            }
            if {!$timed} {
                puts "budget $block $group $check: no timed path"
                puts $report "$mode,$corner,$block,$group,$direction,$check,0,,,,"
                continue
            }
            puts [format "budget %s %s %s: top %.1f ps, slice %.1f ps, flat %.1f ps at %s (%d of %d pins)" \
                $block $group $check $worst_top $worst_slice $worst_flat $worst_pin $timed [llength $pins]]
            puts $report [format "%s,%s,%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%s" $mode $corner $block $group $direction \
                $check $timed $worst_top $worst_slice $worst_flat $worst_pin]
            if {$worst_flat < 0} {
                miss [format "%s %s %s slack %.1f ps" $block $group $check $worst_flat]
            }
        }
    }
}
close $report

verdict $check_name
