# Hold buffers of a finished level by the path that each one pads: for each
# buffer the worst hold path through it at the fast corner in functional and
# in shift mode, one line a buffer, for scripts/cell_census.py.

set out_file $::env(CENSUS_OUT)
set threads [expr {[info exists ::env(CENSUS_THREADS)] ? $::env(CENSUS_THREADS) : 4}]
set_thread_count $threads

# fast corner, both modes
define_corners fast
foreach lib $::env(CENSUS_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(CENSUS_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(CENSUS_SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef -corner fast $::env(CENSUS_SPEF)

set_mode shift
define_scene shift_fast -mode shift -liberty $::env(CENSUS_LIBS_FAST)
read_sdc -mode shift $::env(CENSUS_SDC_SHIFT)
set_propagated_clock [all_clocks]
read_spef -corner shift_fast $::env(CENSUS_SPEF)
set_mode func

# Constraints again after the parasitics, since port budgets follow the tree
set_mode func
read_sdc -mode func $::env(CENSUS_SDC_FUNC)
set_propagated_clock [all_clocks]
set_mode shift
read_sdc -mode shift $::env(CENSUS_SDC_SHIFT)
set_propagated_clock [all_clocks]
set_mode func

proc end_name {pin} {
    if {$pin eq "" || $pin eq "NULL"} {
        return "-"
    }
    get_full_name $pin
}

proc path_fields {scene pin} {
    set paths [find_timing_paths -path_delay min -through $pin -scenes $scene -group_path_count 1]
    if {[llength $paths] == 0} {
        return [list none - - - -]
    }
    set path [lindex $paths 0]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    list [format %.1f [get_property $path slack]] \
        [end_name [get_property $path startpoint]] [end_name [get_property $path endpoint]] \
        [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
        [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
}

set out [open $out_file w]
puts $out "# buffer func_slack func_start func_end func_start_clock func_end_clock shift_slack shift_start shift_end shift_start_clock shift_end_clock"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {(^|[./])(hold|eco_hold_)\d+$} $name]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set pin [get_pins "$name/[[$output getMTerm] getName]"]
    puts $out [join [concat [list $name] [path_fields fast $pin] [path_fields shift_fast $pin]] " "]
    incr count
}
close $out
puts "hold_census: $count hold buffers written to $out_file"
