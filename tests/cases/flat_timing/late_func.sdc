# The binner's functional constraints with a setup uncertainty of a whole
# period on clk, which no path can meet
source [file join [file dirname [info script]] ../../../constraints/binner_func.sdc]
set_clock_uncertainty -setup 889 [get_clocks clk]
