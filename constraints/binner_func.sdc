# binner, functional mode (times in ps, capacitances in fF)

# clocks: the period (ps) of each grade comes from CLK_PERIOD_PS, which the
# sign-off configuration and the flow set
source [file join [file dirname [info script]] period.tcl]
create_clock -name clk -period $clk_period [get_ports clk]

# The clock controller delivers ctrl_clk in phase with every second rising edge
# of clk, so it is timed as clk divided by 2 and the two domains stay synchronous.
create_generated_clock -name ctrl_clk -source [get_ports clk] -divide_by 2 [get_ports ctrl_clk]

set_clock_uncertainty -setup 27 [get_clocks {clk ctrl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ctrl_clk}]

# Functional mode holds scan shift off, which also keeps the control domain
# on ctrl_clk behind its clock mux.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# interfaces
set prim_inputs [get_ports {prim_valid prim_end prim_data[*]}]
set prim_outputs [get_ports prim_ready]
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}]
set axi_outputs [get_ports {m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*]
    m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready}]
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
    s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 $prim_outputs
set_load 10 $axi_outputs
set_load 5 $axil_outputs
set_load 5 [get_ports {scan_out[*]}]

# Outputs leave with sharp edges for the neighbours beyond them, whose
# budgets count from the port. The tied outputs (the fixed burst fields, the
# aligned low address bits and the OKAY responses) never switch and are left
# out, since their tie cells have no arc to time a slew from.
set tied_outputs [get_ports {m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_wlast
    m_axi_awaddr[0] m_axi_awaddr[1] m_axi_awaddr[2] m_axi_awaddr[3] m_axi_awaddr[4] m_axi_awaddr[5]
    s_axil_bresp[*] s_axil_rresp[*]}]
set tied_names [lmap port $tied_outputs {get_full_name $port}]
set switching_outputs [lmap port [all_outputs] {
    expr {[get_full_name $port] in $tied_names ? [continue] : $port}
}]
set_max_transition 80 $switching_outputs

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival ctrl_clk]

# primitive link, west edge
set_input_delay {*}$core_clock -max 400 $prim_inputs
set_input_delay {*}$core_clock -min 0 $prim_inputs
set_output_delay {*}$core_clock -max 400 $prim_outputs
set_output_delay {*}$core_clock -min 0 $prim_outputs

# AXI4 write master, east edge
set_input_delay {*}$core_clock -max 490 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 490 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# AXI4-Lite slave and interrupt, north edge
set_input_delay {*}$control_clock -max 800 $axil_inputs
set_input_delay {*}$control_clock -min 0 $axil_inputs
set_output_delay {*}$control_clock -max 800 $axil_outputs
set_output_delay {*}$control_clock -min 0 $axil_outputs

# resets
# rst_n and ctrl_rst_n are asynchronous to both clocks and are resolved by
# three-flop synchronizers, so only the wire to the first stage is bounded.
set_max_delay 444 -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
# A synchronizer's first stage has no hold requirement on its raw reset.
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
# The AXI valid outputs are gated by their reset pin as well, so that they
# fall during reset without waiting for the synchronizer. That path is
# asynchronous too and gets 444 ps from pin to pin. A max delay to an output
# port also takes off the port's output delay, so that is added back.
set_max_delay [expr {490 + 444}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {m_axi_awvalid m_axi_wvalid}]
set_max_delay [expr {800 + 444}] -ignore_clock_latency -from [get_ports ctrl_rst_n] -to [get_ports {s_axil_bvalid s_axil_rvalid}]

# test ports, west edge beside the primitive link
# The scan ports carry data only while scan_en is 1, but they stay timed here
# with the budget of their edge, so that no port is left without a constraint.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max 400 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 400 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
