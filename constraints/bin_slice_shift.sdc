# Binning slice, scan shift mode (ps, fF)

# Scan clock on the core clock port
set slice_clock scan_clk
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift holds scan enable and test mode at 1. Every flop then takes its scan
# input, and the test enable forces each clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester's port timing
set slice_input_max 2500
set slice_output_max 2500
source [file join [file dirname [info script]] bin_slice_common.sdc]
