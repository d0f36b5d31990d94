# Hand-off netlists, parasitics and abstract of one level, from its final DEF

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_DIR)
set_thread_count $::env(HANDOFF_THREADS)

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "the DEF holds [$block getName], not $level"
}

# Taps, fill and decap have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict incr counts [expr {$master in $physical ? "physical" : "logical"}]
}
puts "instances: [dict get $counts logical] logical, [dict get $counts physical] physical only"

# Netlists
write_verilog -remove_cells $physical $out/$level.v
write_verilog $out/${level}_physical.v

# Abstract of a level whose own flow writes none
if {$::env(HANDOFF_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# Later sessions read this database, which is written ahead of the
# extraction because extract_parasitics drops the router's patches.
write_db $::env(HANDOFF_WORK)/$level.odb

# Parasitics with sign-off's rules and cut resistances. The kit has one set
# of rules, so the slow, fast and typical corners share one extraction.
foreach {layer ohms} $::env(HANDOFF_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
set first [lindex $::env(HANDOFF_SPEF_CORNERS) 0]
write_spef $out/${level}_$first.spef
foreach corner [lrange $::env(HANDOFF_SPEF_CORNERS) 1 end] {
    file copy -force $out/${level}_$first.spef $out/${level}_$corner.spef
}
puts "export of $level done"
