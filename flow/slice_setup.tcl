# Session set-up shared by the slice stages

set_thread_count $::env(PNR_THREADS)

# Timing corners: the slow one alone, or slow and fast for the stages that
# repair hold. The macros' typical views serve both corners.
if {[info exists ::env(FLOW_FAST_LIBS)]} {
    define_corners slow fast
    foreach lib $::env(FLOW_LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FLOW_FAST_LIBS) { read_liberty -corner fast $lib }
} else {
    foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
}

if {[info exists ::env(FLOW_IN_DB)]} {
    read_db $::env(FLOW_IN_DB)
} else {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef $::env(FLOW_LEFS) { read_lef $lef }
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_TOP)
}

# Messages of the SDC are kept, so that a check can refuse names that match nothing
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC) }
puts -nonewline $sdc_messages
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# Layers need the tracks, which a fresh netlist gets with its floorplan
proc set_slice_layers {} {
    set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
}
if {[info exists ::env(FLOW_IN_DB)]} { set_slice_layers }

# Tool settings kept with the tools
set hold_repair_options {}
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }

# Stage results: the database and a DEF for the open tools
proc save_stage {name} {
    write_db $::env(FLOW_OUT_DIR)/$name.odb
    write_def $::env(FLOW_OUT_DIR)/$name.def
}
