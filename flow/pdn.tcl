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

# M8 and M9 are near-solid, 1.5 um straps with the 1 um gap that wide metal needs. On M9 each
# 10 um holds two VDD straps and then two VSS straps, so that every VDD bump and every VSS bump,
# 25 um apart, lands on a strap of its own net.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 0.5
set m9_width 1.5
set m9_offset [expr {fmod($bump_x0 - $m9_width / 2.0 - $core_margin, 10.0)}]
if {$m9_offset < 0} {
  set m9_offset [expr {$m9_offset + 10.0}]
}
foreach net {VDD VDD VSS VSS} shift {0.0 2.5 5.0 7.5} {
  add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch 10.0 \
    -offset [expr {fmod($m9_offset + $shift, 10.0)}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 cuts stand 34 nm apart and V8 cuts break the wide-metal rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The RAMs bring their supply on M4 bars across the whole body: M5 straps over them pick these up
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0.5
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
