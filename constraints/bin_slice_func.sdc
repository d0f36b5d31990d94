# Binning slice, functional mode (ps, fF)

# Core clock. Each grade's sign-off configuration sets the period (ps) in
# CLK_PERIOD_PS, and so does the flow, which closes the layout at the faster
# grade; nothing else differs between the grades.
source [file join [file dirname [info script]] period.tcl]
set slice_clock clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan and test mode are off in functional operation. Holding them at 0 selects
# the functional data pin of every scan flop and leaves the clock gates to
# their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Every port is registered in the top too, which keeps 55% of the period:
# 489 ps at 889 and 458 ps at 833
set slice_input_max [expr {round(0.55 * $clk_period)}]
set slice_output_max $slice_input_max
source [file join [file dirname [info script]] bin_slice_common.sdc]
