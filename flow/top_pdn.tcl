# Top power grid: cell rails, M5 and M6 straps among the top's cells, M7 straps
# over the whole die joined to the slices' M6 supply pins, and an M8 and M9 mesh
# under the bumps.
#
# Bumps stand on a 40 um array in a checkerboard of VDD and VSS, centred at
# x = 11 + 40 i (i = 0 to 8) and y = 22 + 40 j (j = 0 to 5). A bump is VDD where
# i + j is even. M9 straps alternate VDD and VSS every 5 um, VDD centred at
# x = 6.2 + 10 k, so every 16 um pad covers two VDD straps and one VSS strap
# (at x = 11.2 + 40 i) and takes those of its own net. M8 straps follow the
# bump rows in the same way, VDD centred at y = 17.2 + 10 k.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 straps stand at half the stock density, because M6 is the one layer on
# which buses cross the SRAMs. They cross the SRAMs too: left off there, the
# SRAMs and the spine around them drew their supply through the M5 straps
# alone and dropped 82 mV (11.7%) at the staging macros.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so each takes straps of the widest size the
# rules allow (2 um) at twice the bump pitch. With 1.6 um straps every 20 um
# the slices' 63 mW each dropped VDD by 13%.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10 -offset 17.2 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10 -offset 6.2 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default vias between M6 and M7 stand 34 nm apart, under the 45 nm that
# the rule deck asks for, and those between M8 and M9 break the GDS check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: the M7 straps take each slice's M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells bin_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} -halo 2
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
