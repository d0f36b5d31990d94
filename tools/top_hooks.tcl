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
        -hold_args $::hold_repair_options \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
}

# laypnr's hold repair also pads ends that already meet the hold margin,
# to keep slack in hand. In a trial of the top, 2,058 of its 2,092 hold
# buffers stood on paths with 20 to 70 ps of hold after routing, against a
# margin of 6 ps. With -hold_missed_only it pads only the ends under the
# margin that the stage gives.
set hold_repair_options {-hold_missed_only}

# The ECO keeps every cell that it does not change where it stands, so
# repair_timing moves none.
set eco_repair_options {-skip_cell_moves -skip_placing_again}

# In the ECO, laypnr's setup repair stops where a step costs more area than
# its default price of a period; the top has room, so near misses may take more.
if {[info exists top_stage] && $top_stage eq "eco"} {
    set_opt_config -area_per_period 20
}

# laypnr's repair_design also buffers nets into or over hardened blocks for
# sharper edges against crosstalk, which no limit of the sign-off asks for:
# 5,220 such nets took about 5,000 buffers at the top's global route.
set_signoff_parts -noise_cures 0

# laypnr's estimates go by set_wire_rc and set_layer_rc alone, and price
# clock trunks by the layers they are routed on, unless extraction rules are
# read: on release 2.0's top the route stage's estimates put the leaf
# registers' clock about 40 ps later than extraction did, unevenly, and its
# hold repair padded 1,219 ends that extraction reads as met. With the
# kit's rules read, the estimates foretell extraction (-flow keeps them over
# the platform's own set_wire_rc).
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
