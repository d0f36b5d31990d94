# Settings of the place-and-route tool for every slice stage

# The ECO keeps every cell that it does not change where it stands, so
# repair_timing moves none.
set eco_repair_options {-skip_cell_moves -skip_placing_again}
