# Top floorplan: die, slices, SRAMs, keep-out, rows, taps, pins and power grid

source [file join [file dirname [info script]] top_setup.tcl]

foreach file $::env(TOP_LEFS) {
    read_lef $file
}
read_verilog $::env(TOP_NETLIST)
link_design binner
read_sdc $::env(TOP_SDC)
set top_stage floorplan
foreach hook $::env(TOP_HOOKS) {
    source $hook
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# die
#
# The die follows from the slice master. Its height is two slices and the
# spine, which holds the queue pair (42 um) with a channel of 7.5 um above and
# below it for the buses that run along the spine. Its width gives the aspect
# of 1.4:1, and the north row, two slices, a channel and the staging column,
# leaves the rest east of the column to the write master. The south row is
# the keep-out, two slices and a channel. The core fills the die, so the
# slices of the west column stand flush with its edge.
set keepout 30.0
set channel 12.0
# The gap between the north-east slice and the staging column is the one way
# from the spine to the register block on M2 to M4.
set macro_gap 6.0
set spine 57.0
set aspect 1.4
set master_strip_min 16.0
set site_width 0.054
set row_height 0.27

set slice_master [[ord::get_db] findMaster bin_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set staging_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_64x256] getWidth]]
set die_height [expr {ceil((2 * $slice_height + $spine) / $row_height) * $row_height}]
set north_row [expr {2 * $slice_width + $channel + $macro_gap + $staging_width + $master_strip_min}]
set south_row [expr {$keepout + 2 * $slice_width + $channel}]
set die_width [expr {max($aspect * $die_height, $north_row, $south_row)}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
puts [format "die %.3f x %.3f um, %.0f um2, aspect %.3f:1, %.2f um east of the staging column" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
    [expr {$die_width - $north_row + $master_strip_min}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# slices
set north_row_y [expr {$die_height - $slice_height}]
place_macro -macro_name u_slice0 -orientation R0 -location [list $keepout 0]
place_macro -macro_name u_slice2 -orientation MX -location [list 0 $north_row_y]

# place_macro puts the pins on tracks and can move a slice east by a few nm,
# which would widen the channel past its limit, so the east slice of each row
# steps back until the channel holds.
proc place_east_slice {name orientation west_name y channel} {
    set block [ord::get_db_block]
    set west_edge [ord::dbu_to_microns [[[$block findInst $west_name] getBBox] xMax]]
    set x [expr {$west_edge + $channel}]
    for {set step 0} {$step < 10} {incr step} {
        place_macro -macro_name $name -orientation $orientation -location [list $x $y]
        set gap [expr {[ord::dbu_to_microns [[[$block findInst $name] getBBox] xMin]] - $west_edge}]
        if {$gap <= $channel + 1e-6} {
            puts [format "%s: channel %.3f um east of %s" $name $gap $west_name]
            return
        }
        set x [expr {$x - 0.006}]
        [$block findInst $name] setPlacementStatus PLACED
    }
    error "$name: no location keeps the channel at $channel um"
}
place_east_slice u_slice1 MY u_slice0 0 $channel
place_east_slice u_slice3 R180 u_slice2 $north_row_y $channel

# SRAMs, found by their masters in name order
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

# The staging pair stands in one column at the east end of the spine and the
# north-east strip. Both pin edges face east, and the lower macro is turned so
# that the read data pins of the two meet at the middle of the column, next to
# the write master between the column and the east edge, with a gap of 6 um
# between the two for the read wires that meet there. The column stands
# 20 um above the south row: every wire from the spine to the east of the
# column must cross it, and only M6 crosses a macro, so the channel under it
# adds M2 and M4 to that crossing and holds the write master's own cells.
set spine_bottom $slice_height
set spine_top $north_row_y
set column_lift 20.0
set read_gap 6.0
lassign [instances_of fakeram7_64x256] staging_low staging_high
set staging_height [ord::dbu_to_microns [[$staging_low getMaster] getHeight]]
set staging_x [expr {2 * $slice_width + $channel + $macro_gap}]
set staging_low_y [expr {$spine_bottom + $column_lift}]
place_macro -macro_name [$staging_low getName] -orientation R180 \
    -location [list $staging_x $staging_low_y]
place_macro -macro_name [$staging_high getName] -orientation MY \
    -location [list $staging_x [expr {$staging_low_y + $staging_height + $read_gap}]]

# The queue pair stands in the spine just west of the staging column, pins
# facing east. Each pin edge keeps a channel for its wires to climb to M5 and M6.
set pin_channel 5.0
lassign [instances_of fakeram_256x64] queue_west queue_east
set queue_width [ord::dbu_to_microns [[$queue_west getMaster] getWidth]]
set queue_height [ord::dbu_to_microns [[$queue_west getMaster] getHeight]]
set queue_y [expr {($spine_bottom + $spine_top - $queue_height) / 2}]
set queue_east_x [expr {$staging_x - $pin_channel - $queue_width}]
set queue_west_x [expr {$queue_east_x - $pin_channel - $queue_width}]
place_macro -macro_name [$queue_west getName] -orientation MY -location [list $queue_west_x $queue_y]
place_macro -macro_name [$queue_east getName] -orientation MY -location [list $queue_east_x $queue_y]

# keep-out for the thermal and process monitor: no cells, no wires on M1 to M7
create_blockage -region [list 0 0 $keepout $keepout]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer 0 0 [expr {round($keepout * $dbu)}] [expr {round($keepout * $dbu)}]
}

# The rows in the keep-out are cut back to its east edge, so that neither taps
# nor rails enter it.
set keepout_dbu [expr {round($keepout * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_dbu || [$box xMin] >= $keepout_dbu} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set skipped [expr {($keepout_dbu - [$box xMin] + $site_width - 1) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    set sites [expr {[$row getSiteCount] - $skipped}]
    set x [expr {[$box xMin] + $skipped * $site_width}]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
}

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# The register block is held to the strip above the staging column, under
# the AXI4-Lite pins. Synthesis keeps the names of registers alone, so the
# region takes the block's registers, and the other cells may not enter it.
set staging_top [expr {$staging_low_y + 2 * $staging_height + $read_gap}]
set strip_x [expr {2 * $slice_width + $channel}]
set registers [odb::dbRegion_create $block registers]
$registers setRegionType INCLUSIVE
odb::dbBox_create $registers [expr {round($strip_x * $dbu)}] [expr {round(($staging_top + $macro_gap) * $dbu)}] \
    [[$block getDieArea] xMax] [[$block getDieArea] yMax]
set count 0
foreach inst [$block getInsts] {
    if {[string match u_reg_block.* [$inst getName]]} {
        $registers addInst $inst
        incr count
    }
}
puts "register block region: $count cells"

# pins
source [file join [file dirname [info script]] top_pins.tcl]

# power grid
source [file join [file dirname [info script]] top_pdn.tcl]

write_db $::env(TOP_OUT)/floorplan.odb
write_def $::env(TOP_OUT)/floorplan.def
