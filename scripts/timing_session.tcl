# One timing session of a level's final netlists and parasitics in one mode
# at one corner, with the settings that flow/own.mk puts into the environment.
# A block's parasitics are read for each of its instances.

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS $text"
}

proc verdict {name} {
    if {[llength $::misses]} {
        puts "$name: FAIL ([llength $::misses] misses)"
        exit 1
    }
    puts "$name: PASS"
    exit 0
}

sta::set_thread_count $::env(TIMING_THREADS)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set blocks $::env(TIMING_BLOCKS)
set check_name "$::env(TIMING_CHECK) $::env(TIMING_TOP) $mode $corner"
puts "$::env(TIMING_TOP), mode $mode, corner $corner, constraints $::env(TIMING_SDC)"

# Inputs
set absent 0
foreach file [concat $::env(TIMING_LIBS) $::env(TIMING_NETLISTS) $::env(TIMING_SDC)] {
    if {![file exists $file]} {
        miss "no file $file"
        set absent 1
    }
}
if {$absent} {
    verdict $check_name
}
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
puts "read [llength $::env(TIMING_LIBS)] Liberty files"
foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
    puts "read netlist $netlist"
}
if {[catch {link_design $::env(TIMING_TOP)} message]} {
    miss "link of $::env(TIMING_TOP) failed: $message"
    verdict $check_name
}
puts "linked $::env(TIMING_TOP): [llength [get_cells -hierarchical *]] instances"
foreach block $blocks {
    set cell [get_cells -quiet $block]
    if {![llength $cell]} {
        miss "no instance $block"
        verdict $check_name
    }
    puts "block $block: [get_property $cell ref_name]"
}

# Parasitics
proc read_level_parasitics {} {
    if {[file exists $::env(TIMING_SPEF)]} {
        read_spef $::env(TIMING_SPEF)
        puts "read parasitics $::env(TIMING_SPEF)"
    } else {
        miss "no parasitics: $::env(TIMING_SPEF)"
    }
}
read_level_parasitics
if {[llength $blocks]} {
    if {[file exists $::env(TIMING_BLOCK_SPEF)]} {
        foreach block $blocks {
            read_spef -path $block $::env(TIMING_BLOCK_SPEF)
            puts "read parasitics $::env(TIMING_BLOCK_SPEF) for $block"
        }
    } else {
        miss "no parasitics of the blocks: $::env(TIMING_BLOCK_SPEF)"
    }
}

# The constraints count port budgets from the built tree's mean arrival.
# The level's parasitics are read again after them, because a port load set
# after read_spef is not timed until the parasitics are read once more.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
}

# Drivers whose loads have no parasitics, which would time as ideal wires
sta::worst_slack_cmd max
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
puts "loaded nets without parasitics: [llength $unannotated]"
if {[llength $unannotated]} {
    miss "[llength $unannotated] loaded nets have no parasitics, such as [lrange $unannotated 0 4]"
}
