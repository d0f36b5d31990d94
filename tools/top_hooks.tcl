# Settings of laypnr for the top's stages, sourced after each stage's
# constraints with top_stage naming the stage

# laypnr's tree builder spends skew on setup unless -max_skew bounds it.
set top_tree_options {-max_skew 25}

# laypnr's repair_design leaves the nets of ports under case analysis alone
# unless -case_ports asks for them, and the scan enable is one.
set top_repair_design_options {-case_ports}

# Repair on extracted wires: repair_routed_timing routes and extracts again
# after each round, and undoes a round that loses.
proc top_repair_routed {setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
}

# The ECO keeps every cell that it does not change where it stands, so
# repair_timing moves none.
set eco_repair_options {-skip_cell_moves -skip_placing_again}

# In the ECO, laypnr's setup repair stops where a step costs more area than
# its default price of a period; the top has room, so near misses may take more.
if {[info exists top_stage] && $top_stage eq "eco"} {
    set_opt_config -area_per_period 20
}
