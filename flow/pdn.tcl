# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 starts above the bank row, to keep M6 over the row free for the port read buses. Its straps sit
# between those of M8, so that the M5 to M8 via stacks never land on them.
set m8_pitch 10.8
set m8_offset 2.0
set m6_pitch 5.4
set m6_phase [expr {fmod($m8_offset + 1.35, $m6_pitch)}]
set m6_start [expr {$row_top + $halo - $core_y0 + 0.5}]
set m6_offset [expr {$m6_start + fmod($m6_phase - fmod($m6_start, $m6_pitch) + $m6_pitch, $m6_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width 0.5 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches on the upper stacks than pdngen's default, whose cuts break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM PINS ON M4 TO THE M5 STRAPS
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo $halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
