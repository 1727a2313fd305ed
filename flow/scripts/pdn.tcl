# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 straps, VDD and VSS evenly interleaved
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.513
set m6_spacing [expr {$m6_pitch / 2 - $m6_width}]

# Each M8 strap lies centred over an M6 strap of its own net, so that
# single-width stacks on free M7 tracks can join the two (no wide M7 fits
# between the reserved tracks).
set m8_width 1.6
set m8_pitch [expr {2 * $m6_pitch}]
set m8_offset [expr {$m6_offset + $m6_pitch}]
set m8_spacing [expr {$m6_pitch / 2 - $m8_width}]

# core grid, block pins on M9
# M9 straps of each net every 10.8 um put both nets under every 16 um bump.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V8 arrays are denser than the deck allows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps over the M4 supply pins, tied to the M6 straps above
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeram_256x64 fakeram7_256x32 fakeram_32x46} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.72 -pitch 1.68 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
