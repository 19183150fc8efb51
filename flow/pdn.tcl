# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 1.0

# M8 and M9 are near-solid straps with the 1 um gap that wide metal needs. Nine M9 pair pitches
# make 50 um, so VDD and VSS bumps, 25 um apart, each land on the middle of a strap of their own net.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 0.5
set m9_pitch 5.556
set m9_width 1.778
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch \
  -offset [expr {fmod($bump_x0 - $core_margin, $m9_pitch)}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 cuts stand 34 nm apart and V8 cuts break the wide-metal rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The RAMs draw about 9 mW each through their M4 bars, many times the logic's density, so each gets
# its own dense M5, M6 and M7 straps, joined straight to the M8 straps above. M6 and M7 stand at
# 4.32 um, not 2.16, to leave tracks for the crossbars that pass over the queue RAMs.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0.5
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
