# Views of the placed slice for the top: its abstract and the timing view of
# one corner. Each corner has a session of its own, because with several
# loaded every view gets the slow clock-to-output.

set ::slice_views 1
source [file join [file dirname [info script]] slice_setup.tcl]
estimate_parasitics -placement

set views $::env(FLOW_OUT_DIR)/views
file mkdir $views
write_timing_model -library_name bin_slice_$::env(VIEW_CORNER) $views/bin_slice_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/bin_slice.lef
}
