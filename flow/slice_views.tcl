# Views of the slice for the top: its abstract and the timing view of one
# corner. Each corner has a session of its own, because with several
# loaded every view gets the slow clock-to-output.

set ::slice_views 1
if {[info exists ::env(FLOW_SPEF)]} { set ::clock_tree_built 1 }
source [file join [file dirname [info script]] slice_setup.tcl]

# A routed slice is timed on its extracted wires, a placed one on estimates
if {[info exists ::env(FLOW_SPEF)]} {
    set_propagated_clock [all_clocks]
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}

set views $::env(FLOW_OUT_DIR)/views
file mkdir $views

# The top's tree takes the slice as one sink at its latest register, so it
# also needs the mean arrival of the slice's registers behind the clock pin.
set insertion [open $views/bin_slice_$::env(VIEW_CORNER).insertion w]
puts $insertion [format "%.3f" [mean_clock_arrival clk]]
close $insertion

write_timing_model -library_name bin_slice_$::env(VIEW_CORNER) $views/bin_slice_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/bin_slice.lef
}
