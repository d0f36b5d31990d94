# Slice floorplan: outline, scan flops, macros, pins, taps and power grid

source [file join [file dirname [info script]] slice_setup.tcl]

# Outline on whole sites and rows, so nothing is lost to snapping
set site_width 0.054
set row_height 0.270
set width [expr {round($::env(SLICE_WIDTH) / $site_width) * $site_width}]
set height [expr {round($::env(SLICE_HEIGHT) / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area "0 0 $width $height"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_slice_layers

# Scan flops go in before anything is placed
source [file join [file dirname [info script]] scan_swap.tcl]
save_stage scan_swap

# Macros
#
# In R0 the north edge faces the spine and the east end holds the port
# cluster. The mask banks stand as two columns at the east edge with their
# pin edges facing each other across a channel, which holds the update path
# from the ports to the mask pin registers. The head banks stand on both
# sides of the walker, which takes the middle, with their pins towards it.
# Macro pins sit on the west edge in R0, so a column is mirrored (MY) to face
# east.

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Rows and M4 tracks meet every 2.16 um in y, so macros snap to that, and
# to 0.432 um in x
proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }

# Stacks a column of macros from y_start, upwards or downwards
proc place_column {insts x y_start upwards orientation} {
    set y_step 2.16
    set y [snap $y_start $y_step]
    foreach inst $insts {
        lassign [master_size $inst] macro_width macro_height
        set pitch [expr {ceil($macro_height / $y_step - 1e-6) * $y_step}]
        if {!$upwards} { set y [expr {$y - $pitch}] }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        if {$upwards} { set y [expr {$y + $pitch}] }
    }
}

set mask_banks [macros_of fakeregfile_128x64]
set head_banks [macros_of fakeram7_256x34]
lassign [master_size [lindex $mask_banks 0]] mask_width mask_height
lassign [master_size [lindex $head_banks 0]] head_width head_height

# Mask columns end 8 um below the north edge, which leaves full rows for the
# port registers under the pin cluster
set mask_channel 18.0
set mask_top [expr {$height - 8.0}]
set mask_east_x [snap [expr {$width - $mask_width}] 0.432]
set mask_west_x [snap [expr {$mask_east_x - $mask_channel - $mask_width}] 0.432]
place_column [lrange $mask_banks 0 1] $mask_east_x $mask_top 0 R0
place_column [lrange $mask_banks 2 end] $mask_west_x $mask_top 0 MY

# Head columns stand on the south edge, one at the west edge and one back to
# back with the west mask column
set head_east_x [snap [expr {$mask_west_x - $head_width}] 0.432]
place_column [lrange $head_banks 0 1] 0 0 1 MY
place_column [lrange $head_banks 2 end] $head_east_x 0 1 R0

foreach inst [concat $mask_banks $head_banks] { $inst setPlacementStatus FIRM }

# Taps, with endcaps at every row end beside the macros
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -distance 25 -halo_width_x 2 -halo_width_y 2

source [file join [file dirname [info script]] slice_pdn.tcl]

# Pins
#
# Every signal pin at its place in release 1.2 (constraints/pins/bin_slice.tcl,
# written by scripts/pin_positions.py from release 1.2's final DEF), so that
# the top's channels and the slices' port clusters stay as they were. The
# pins lie on the north edge on M5, in a cluster at its east end that faces
# the spine, clear of the M5 straps that run up to that edge.
source [file join [file dirname [info script]] .. constraints pins bin_slice.tcl]

report_design_area
save_stage floorplan
