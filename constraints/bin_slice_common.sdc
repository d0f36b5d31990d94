# Binning slice constraints shared by the functional and shift modes
# The mode file creates slice_clock, sets its case analysis and the budgets
# slice_input_max and slice_output_max (ps), and then sources this file.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The mask and head macros have typical views only, so their cells get 10%
# to stand in for the slow and fast corners that they lack.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port drive and load (fF). The slice's timing views for the top are written
# without the driver (slice_views set), since a view would count it into
# every arc and the top's own cells drive the ports.
if {![info exists ::slice_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the slice registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $slice_clock]

# Core reset, registered by the top
set reset_input [get_ports rst_n]
set_input_delay {*}$outside -max $slice_input_max $reset_input
set_input_delay {*}$outside -min 0 $reset_input

# Tile updates from the crossbar
set update_inputs [get_ports {upd_valid upd_buffer upd_index[*] upd_slot[*]}]
set_input_delay {*}$outside -max $slice_input_max $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs

# Commands from the close sequencer
set command_inputs [get_ports {cmd_valid cmd_op[*] cmd_buffer cmd_tag[*]}]
set_input_delay {*}$outside -max $slice_input_max $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs

# Buffer and busy status to the top
set status_outputs [get_ports {buffer_free[*] busy}]
set_output_delay {*}$outside -max $slice_output_max $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Chunk requests and grants with the allocator
set grant_inputs [get_ports {chunk_gnt chunk_gnt_index[*]}]
set_input_delay {*}$outside -max $slice_input_max $grant_inputs
set_input_delay {*}$outside -min 0 $grant_inputs
set request_outputs [get_ports chunk_req]
set_output_delay {*}$outside -max $slice_output_max $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# Queue words to the entry merge
set word_outputs [get_ports {word_valid word_data[*]}]
set_output_delay {*}$outside -max $slice_output_max $word_outputs
set_output_delay {*}$outside -min 0 $word_outputs
set word_inputs [get_ports word_ready]
set_input_delay {*}$outside -max $slice_input_max $word_inputs
set_input_delay {*}$outside -min 0 $word_inputs

# Scan chain ends
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $slice_input_max $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $slice_output_max $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
