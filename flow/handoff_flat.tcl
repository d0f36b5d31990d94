# Port slacks of the binner timed flat as the project's own flat timing does
# it, with the hand-off netlists, parasitics and constraints of one corner

source [file join [file dirname [info script]] .. scripts timing_session.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]

report_design_slacks
write_port_slacks $::env(HANDOFF_PORTS)
verdict $check_name
