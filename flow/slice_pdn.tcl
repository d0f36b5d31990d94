# Slice power grid, M1 to M6, with the supply pins on the M6 straps

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps. The top joins the slice on the M6 straps from M7.
#
# The straps stand closer than the platform's 5.4 um, since the slice draws
# about 6 W/mm2 and its share of the drop is 0.6%. A rail reaches M5 through
# a stack of single cuts of about 46 ohms, so the M5 pitch sets how much
# current each stack carries, and the M6 pitch sets the cuts from M5 up.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros bring their supplies on M4 bars, which the M5 straps cross
define_pdn_grid -name macros -macro -cells $::env(SLICE_MACROS) -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
