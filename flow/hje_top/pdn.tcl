# Power grid of the top level: M8 and M9 over the whole die, down to the cell rails and the macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# One grid for the whole die. M5 feeds the rails and the FIFO macros, M7 the slices.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# A pair of M8 straps runs along the channel between the slice rows, whose M5
# straps reach nothing else. At a 25 um pitch the thin M5 straps carried the
# notches' current too far, and the drop reached 8.2% (run top-routed-2).
set strap_pitch 12.5
set m8_offset [expr {fmod(($south_edge + $north_edge) / 2 - 2.4, $strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: M6 supply straps under the M7 straps
define_pdn_grid -name slices -macro -cells hje_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# FIFO macros: M4 supply pins under M5 straps
# Each FIFO macro draws about 10 mA, so its pins get dense M5 straps of their own,
# tied straight to M8.
define_pdn_grid -name fifos -macro -cells fakeregfile_64x64 -voltage_domains CORE
add_pdn_stripe -grid fifos -layer M5 -width 0.312 -spacing 0.228 -pitch 1.08 -offset 0.3
add_pdn_connect -grid fifos -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid fifos -layers {M4 M5}

pdngen
