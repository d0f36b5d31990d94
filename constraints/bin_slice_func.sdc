# Binning slice, functional mode (ps, fF)

# Core clock
set slice_clock clk
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan and test mode are off in functional operation. Holding them at 0 selects
# the functional data pin of every scan flop and leaves the clock gates to
# their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Every port is registered in the top too, which keeps 55% of the period
set slice_input_max 489
set slice_output_max 489
source [file join [file dirname [info script]] bin_slice_common.sdc]
