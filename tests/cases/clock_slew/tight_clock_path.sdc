# The slice's functional constraints with a clock-path slew limit (ps) that
# the slice's clock tree cannot meet
source [file join [file dirname [info script]] ../../../constraints/bin_slice_func.sdc]
set_max_transition 20 -clock_path [get_clocks clk]
