# Slice placement: first placement, scan stitching, timing-driven placement,
# repair and legalisation

source [file join [file dirname [info script]] slice_setup.tcl]

# First placement gives the flops their places for the chains
global_placement -density $::env(PLACE_DENSITY)

# Three chains on the slice's own scan ports
set scan_chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
source [file join [file dirname [info script]] scan_stitch.tcl]
save_stage place_scan

# Timing-driven placement
#
# Left to itself the placer also buffers and sizes while it weights the
# nets (about 1,160 buffers a slice). Here it only weights the nets by
# slack, and the repairs after it buffer where a limit or a path asks.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)
save_stage place_global

# Repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement
save_stage place

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
write_verilog $::env(FLOW_OUT_DIR)/place.v

# Threshold mix: SLVT stays under 35% of the cells
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor]} { dict incr flavors $flavor }
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
dict for {flavor count} $flavors {
    puts [format "threshold %-2s %6d cells %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
