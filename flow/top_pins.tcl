# Top pins: every signal pin at its place in release 1.2, so that a later
# release drops into the same place (constraints/pins/binner.tcl, written by
# scripts/pin_positions.py from release 1.2's final DEF). Release 1.1's pin
# placer chose them by edge: the primitive link in the spine and the test
# ports north of the keep-out on the west edge, the AXI4 write master along
# the east edge, AXI4-Lite and the interrupt over the north-east strip and
# the clocks and resets in the north channel.
source [file join [file dirname [info script]] .. constraints pins binner.tcl]
