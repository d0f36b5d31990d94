# Settings of the place-and-route tool for every slice stage

# The ECO keeps every cell that it does not change where it stands, so
# repair_timing moves none.
set eco_repair_options {-skip_cell_moves -skip_placing_again}

# laypnr's hold repair also pads ends that already meet the hold margin,
# to keep slack in hand. In a trial of the top, 2,058 of its 2,092 hold
# buffers stood on paths with 20 to 70 ps of hold after routing, against a
# margin of 6 ps. With -hold_missed_only it pads only the ends under the
# margin that the stage gives.
set hold_repair_options {-hold_missed_only}
