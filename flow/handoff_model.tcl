# Timing model of the binner at one corner, from its final database and the
# hand-off parasitics. Each corner has a session of its own, because with
# several loaded every model gets the slow clock-to-output.

set_thread_count $::env(HANDOFF_THREADS)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The constraints come without their set_driving_cell lines, since a model
# would count the driver into every arc and the chip's own cells drive the
# ports.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_OUT)
puts "model of $level at the $corner corner in $::env(HANDOFF_OUT)"
