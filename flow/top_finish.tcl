# Finished top: fill in every row, the final database, its netlist, the
# parasitics, and the reports of timing and clock arrival at both corners

source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(TOP_OUT)/eco.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set top_stage finish
foreach hook $::env(TOP_HOOKS) {
    source $hook
}

# Fill. Every row is filled, since each n-well must reach a tap. Decaps are
# left out, because after routing they can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# The database and the DEF are written ahead of the extraction, which drops
# the router's patches.
write_db $::env(TOP_OUT)/final.odb
write_def $::env(TOP_OUT)/final.def
write_verilog $::env(TOP_OUT)/final.v

# Parasitics, read for each corner on its own
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_OUT)/final.spef
read_spef -corner slow $::env(TOP_OUT)/final.spef
read_spef -corner fast $::env(TOP_OUT)/final.spef

# The platform gives M8 and M9 no resistance, which stops any drop analysis
# of the mesh. They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Timing at both corners
set reports $::env(TOP_OUT)/reports
file mkdir $reports
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format slack_only > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -format slack_only > $reports/final_hold_$corner.rpt
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} \
        -digits 1 >> $reports/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} \
        -digits 1 >> $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_design_area

# Clock arrival at every clock pin of a register, SRAM and slice, one line a
# pin and corner: clock, corner, group, pin, early and late arrival and the
# slew, in ps. The registers that launch into a slice or capture from one
# form a group of their own.
set slices [get_cells -filter "ref_name == bin_slice" *]
set slice_ends [get_fanout -from [get_pins -of_objects $slices -filter "direction == output"] -endpoints_only -flat]
set slice_starts [get_fanin -to [get_pins -of_objects $slices -filter "direction == input"] -startpoints_only -flat]
set slice_port_cells [dict create]
foreach pin [concat $slice_ends $slice_starts] {
    set name [get_full_name [$pin instance]]
    if {$name ne ""} {
        dict set slice_port_cells $name 1
    }
}

set arrivals [open $reports/clock_arrivals.rpt w]
puts $arrivals "# clock corner group pin early_ps late_ps slew_ps"
foreach clock {clk ctrl_clk} {
    set head "($clock ^) r "
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            continue
        } elseif {$master eq "bin_slice"} {
            set group slice
        } elseif {[string match fakeram* $master]} {
            set group sram
        } elseif {[dict exists $slice_port_cells [get_full_name $cell]]} {
            set group slice_port
        } else {
            set group register
        }
        foreach corner {slow fast} {
            with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                continue
            }
            puts $arrivals [format "%s %s %s %s %.1f %.1f %.1f" $clock $corner $group [get_full_name $pin] \
                $early $late [get_property $pin slew_max]]
        }
    }
}
close $arrivals
