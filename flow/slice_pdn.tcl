# Slice power grid, M1 to M6, with the supply pins on the M6 straps

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Phase of the M5 straps
#
# The M5 straps keep one phase against the pin edge of the east mask column,
# whatever the outline, with the VDD strap of a pair standing on that edge.
# The router closes there, but with the pair 0.3 um west of the edge (offset
# 0.3 in a 126.144 um outline) it left 794 violations at those pins.
set mask_pin_edge {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "R0"} {
        set mask_pin_edge [ord::dbu_to_microns [[$inst getBBox] xMin]]
    }
}
if {$mask_pin_edge eq ""} { error "no mask macro in R0 to set the M5 straps from" }
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
set m5_offset [expr {$mask_pin_edge - $m5_width / 2 - $m5_spacing}]
set m5_offset [format %.3f [expr {$m5_offset - floor($m5_offset / $m5_pitch) * $m5_pitch}]]

# Rails and straps. The top joins the slice on the M6 straps from M7.
#
# The straps stand closer than the platform's 5.4 um, since the slice draws
# about 6 W/mm2 and its share of the drop is 0.6%. A rail reaches M5 through
# a stack of single cuts of about 46 ohms, so the M5 pitch sets how much
# current each stack carries, and the M6 pitch sets the cuts from M5 up.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros bring their supplies on M4 bars, which the M5 straps cross
define_pdn_grid -name macros -macro -cells $::env(SLICE_MACROS) -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Strap vias at the macro pins
#
# A macro's M4 bars begin 48 nm inside its pin edge, on the rows of some of
# its signal pins. Where an M5 strap crosses the bars at that end, as the
# VDD strap on the east mask column does, the VIA45 pad stands 37 nm from
# the wire that the router ends on such a pin, against 40 nm end to end on
# the same or the next track (M4.S.2, M4.S.3), and the router can move
# neither shape. These vias are removed, and each bar keeps its vias to the
# other straps that cross it.
set block [ord::get_db_block]
set end_spacing [ord::microns_to_dbu 0.040]
set next_track [ord::microns_to_dbu 0.048]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M4"} continue
                set rect [$shape getBox]
                $transform apply $rect
                lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    set bbox [$inst getBBox]
    lappend macro_pins [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] $pins]
}

set removed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach via [$swire getWires] {
            if {![$via isVia]} continue
            set clash 0
            foreach shape [$via getViaBoxes] {
                if {[[$shape getTechLayer] getName] ne "M4"} continue
                set x0 [$shape xMin]
                set y0 [$shape yMin]
                set x1 [$shape xMax]
                set y1 [$shape yMax]
                foreach macro $macro_pins {
                    lassign $macro mx0 my0 mx1 my1 pins
                    if {$x1 < $mx0 || $x0 > $mx1 || $y1 < $my0 || $y0 > $my1} continue
                    foreach pin $pins {
                        lassign $pin px0 py0 px1 py1
                        set x_gap [expr {max($x0 - $px1, $px0 - $x1)}]
                        set y_gap [expr {max($y0 - $py1, $py0 - $y1)}]
                        if {$x_gap < $end_spacing && $y_gap < $next_track} { set clash 1 }
                    }
                }
            }
            if {$clash} {
                odb::dbSBox_destroy $via
                incr removed
            }
        }
    }
}
puts "strap vias removed beside macro pins: $removed"
