# Finished slice: fill in every row, the final database, its netlist and the
# parasitics of the routed slice

set ::clock_tree_built 1
source [file join [file dirname [info script]] slice_setup.tcl]
set_propagated_clock [all_clocks]

# Fill. Every row is filled, since each n-well must reach a tap, and each
# gap takes fillers of the threshold flavour beside it. Decaps are left out,
# because after routing they can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# The database and the DEF are written ahead of the extraction, which drops
# the router's patches
save_stage final
write_verilog $::env(FLOW_OUT_DIR)/final.v

# Parasitics
set views $::env(FLOW_OUT_DIR)/views
file mkdir $views
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/bin_slice.spef
read_spef $views/bin_slice.spef

# Reports at both corners
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
report_design_area

# Slew and load limits as sign-off reads them, with the held inputs free
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators
