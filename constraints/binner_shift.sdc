# binner, scan shift mode (times in ps, capacitances in fF)

# clocks
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift holds scan_en and test_mode at 1, and the clock mux then puts the
# control domain on scan_clk too.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their arcs take 10%.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# The slices' mask and head macros take the same 10% where the slices are
# read as netlists (flat timing). The top's own runs read the slices' timing
# views, which hold no such macro, so the set is empty there.
set slice_typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_256x34}]
if {[llength $slice_typical_only] > 0} {
    set_timing_derate -early -cell_delay 0.90 $slice_typical_only
    set_timing_derate -late -cell_delay 1.10 $slice_typical_only
}

# every port but the clock and the resets
set timed_inputs [get_ports {ctrl_clk prim_valid prim_end prim_data[*]
    m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]
    s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready
    scan_en test_mode scan_in[*]}]
set resets [get_ports {rst_n ctrl_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]

set_input_delay {*}$shift_clock -max 2500 $timed_inputs
set_input_delay {*}$shift_clock -min 0 $timed_inputs
set_output_delay {*}$shift_clock -max 2500 [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]

# resets
# rst_n and ctrl_rst_n are asynchronous to the clock and are resolved by
# three-flop synchronizers, so only the wire to the first stage is bounded.
set_max_delay 444 -ignore_clock_latency -from $resets
# A synchronizer's first stage has no hold requirement on its raw reset.
set_false_path -hold -from $resets
# The AXI valid outputs are gated by their reset pin as well, so that they
# fall during reset without waiting for the synchronizer. That path gets
# 444 ps from pin to pin, with the output delay added back as in func.
set_max_delay [expr {2500 + 444}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {m_axi_awvalid m_axi_wvalid}]
set_max_delay [expr {2500 + 444}] -ignore_clock_latency -from [get_ports ctrl_rst_n] -to [get_ports {s_axil_bvalid s_axil_rvalid}]
