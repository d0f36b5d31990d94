# Read-back of one level's hand-off views at one corner. The netlist session
# reads the abstracts, the libraries, the netlists, their parasitics and the
# constraints together; the model session times the level's own timing model
# in a wrapper with the same constraints.

source [file join [file dirname [info script]] handoff_ports.tcl]
set_thread_count $::env(HANDOFF_THREADS)
set level $::env(HANDOFF_LEVEL)
set job $::env(HANDOFF_JOB)
puts "read-back of $level, $job session, $::env(HANDOFF_CORNER) corner, constraints $::env(HANDOFF_SDC)"

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS $text"
}

foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLISTS) $::env(HANDOFF_SDC)] {
    if {![file exists $file]} {
        error "no file $file"
    }
}
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
    puts "read LEF $lef"
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
puts "read [llength $::env(HANDOFF_LIBS)] Liberty files: [lrange $::env(HANDOFF_LIBS) end-1 end]"
foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
    puts "read netlist $netlist"
}
# The flat session keeps the hierarchy, so that each slice instance takes
# its parasitics by path.
link_design {*}$::env(HANDOFF_LINK) $::env(HANDOFF_TOP)
set block [ord::get_db_block]
puts "linked $::env(HANDOFF_TOP): [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# Abstract against the linked ports: outline, every signal pin with shapes,
# the supply pins, and obstructions over the outline on the routing layers
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    miss "no abstract of $level among the LEF files"
} else {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($units)}]
    set height [expr {[$master getHeight] / double($units)}]
    puts [format "abstract %s: %.3f x %.3f um, %d pins" $level $width $height [llength [$master getMTerms]]]
    set shaped 0
    foreach port [$block getBTerms] {
        set term [$master findMTerm [$port getName]]
        if {$term eq "NULL"} {
            miss "abstract has no pin [$port getName]"
            continue
        }
        if {[$term getIoType] ne [$port getIoType]} {
            miss "pin [$port getName] is [$term getIoType] in the abstract and [$port getIoType] in the netlist"
        }
        set boxes [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]]
        if {[llength $boxes]} {
            incr shaped
        } else {
            miss "pin [$port getName] has no shape"
        }
    }
    puts "abstract pins with shapes: $shaped of [llength [$block getBTerms]] ports"
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            set boxes [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]]
            set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
            puts "supply pin [$term getName] ([$term getSigType]): [llength $boxes] shapes on $layers"
            dict set supplies [$term getSigType] 1
        }
    }
    foreach type {POWER GROUND} {
        if {![info exists supplies] || ![dict exists $supplies $type]} {
            miss "abstract has no $type pin"
        }
    }
    set covered {}
    foreach box [$master getObstructions] {
        if {[$box isVia]} {
            continue
        }
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    foreach layer $::env(HANDOFF_OBS_LAYERS) {
        if {$layer ni $covered} {
            miss "no obstruction over the whole outline on $layer"
        }
    }
    puts "obstructions over the whole outline on: [lsort -unique $covered]"
    if {[llength $::env(HANDOFF_KEEPOUT)]} {
        lassign [lmap value $::env(HANDOFF_KEEPOUT) {expr {round($value * $units)}}] left bottom right top
        set blocked {}
        foreach box [$master getObstructions] {
            if {![$box isVia] && [$box xMin] <= $left && [$box yMin] <= $bottom && [$box xMax] >= $right && [$box yMax] >= $top} {
                lappend blocked [[$box getTechLayer] getName]
            }
        }
        foreach layer $::env(HANDOFF_OBS_LAYERS) {
            if {$layer ni $blocked} {
                miss "keep-out not blocked on $layer"
            }
        }
        puts "keep-out ($::env(HANDOFF_KEEPOUT) um) blocked on: [lsort -unique $blocked]"
    }
}

# Parasitics of the level, and of each block instance in a flat session
if {$job eq "netlist"} {
    read_spef $::env(HANDOFF_SPEF)
    puts "read parasitics $::env(HANDOFF_SPEF)"
    foreach instance $::env(HANDOFF_BLOCKS) {
        read_spef -path $instance $::env(HANDOFF_BLOCK_SPEF)
        puts "read parasitics $::env(HANDOFF_BLOCK_SPEF) for $instance"
    }
}

# Every line of the constraints must find its objects
with_output_to_variable sdc_messages { read_sdc $::env(HANDOFF_SDC) }
set warnings [lsearch -all -inline -regexp [split $sdc_messages "\n"] {WARNING|ERROR}]

# The constraints name the level as current_design, and the model session's
# top is the wrapper around it, so that one line is expected to be refused.
if {$job eq "model"} {
    set warnings [lsearch -all -inline -not $warnings {*STA-0347*current_design*}]
}
puts "read constraints $::env(HANDOFF_SDC): [llength $warnings] warnings"
foreach warning $warnings {
    miss "constraints: $warning"
}
if {$job eq "netlist"} {
    read_spef $::env(HANDOFF_SPEF)
}
report_design_slacks

# Loaded nets without parasitics, which would time as ideal wires. In the
# flat session the hierarchy does not join a top net's parasitics to those
# of its continuation inside a slice, so the pins on either side of a slice
# port are listed apart and counted, not refused.
if {$job eq "netlist"} {
    set block_ports {}
    foreach instance $::env(HANDOFF_BLOCKS) {
        foreach pin [get_pins -quiet $instance/*] {
            dict set block_ports [get_full_name $pin] $instance
        }
    }
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated {}
    set boundary 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $name]
        }
        set pins [lmap other [get_pins -quiet -of_objects $net] {get_full_name $other}]
        if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            continue
        }
        set crossing [llength [lmap other $pins {expr {[dict exists $block_ports $other] ? 1 : [continue]}}]]
        foreach instance $::env(HANDOFF_BLOCKS) {
            if {[string match "$instance/*" $name] && [dict exists $block_ports $instance/[file tail [get_full_name $net]]]} {
                set crossing 1
            }
        }
        if {$crossing} {
            incr boundary
        } else {
            lappend unannotated $name
        }
    }
    puts "pins at slice ports whose top and slice parasitics are not joined: $boundary"
    puts "loaded nets without parasitics: [llength $unannotated]"
    if {[llength $unannotated]} {
        miss "[llength $unannotated] loaded nets have no parasitics, such as [lrange $unannotated 0 9]"
    }
}

write_port_slacks $::env(HANDOFF_PORTS)
if {[llength $misses]} {
    puts "read-back $level $job $::env(HANDOFF_CORNER): FAIL ([llength $misses] misses)"
    exit 1
}
puts "read-back $level $job $::env(HANDOFF_CORNER): PASS"
