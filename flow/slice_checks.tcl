# Checks on a placed slice in one mode: SDC names that match nothing,
# endpoints without a constraint, an illegal placement and open supplies.
# Each miss is listed, and any miss ends the run with an error.

source [file join [file dirname [info script]] slice_setup.tcl]

set misses {}

# Constraints
foreach line [split $sdc_messages "\n"] {
    if {[regexp {STA-03(6[0-9]|7[0-9])|STA-0473|not found|does nothing} $line]} {
        lappend misses "sdc: $line"
    }
}

# Endpoints and clocks
estimate_parasitics -placement
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    lappend misses "check_setup reports unconstrained or unclocked logic"
}
with_output_to_variable unconstrained { report_checks -unconstrained -path_delay max -format end }
if {[regexp {\(unconstrained\)|unconstrained} $unconstrained]} {
    lappend misses "report_checks finds unconstrained paths"
}

# Placement, macros included
if {[catch {check_placement -verbose} message]} {
    lappend misses "check_placement: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced]
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend misses "macro [$inst getName] is not placed inside the die"
    }
}

# Supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend misses "check_power_grid $net: $message"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend misses "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}

if {[llength $misses]} {
    foreach miss $misses { puts "MISS $miss" }
    error "[llength $misses] flow checks failed in [file tail $::env(FLOW_SDC)]"
}
puts "flow checks pass in [file tail $::env(FLOW_SDC)]"
