# hje_slice taps and power grid

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/checks.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/pins.odb
source flow/hje_slice/settings.tcl

# Taps
#
# Rows are cut around the macros by the halo, and every row end gets a tap as its
# end cap, so short rows beside the macros are tapped too.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
#
# The M6 straps are the slice's supply pins, and the top joins them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps stand every 2.7 um. At 5.4 um, rail ends beside the link banks were
# fed from one side only, and the clock buffers there dropped 0.95% (run
# slice-routed-2).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
#
# The fakerams carry their supplies as M4 bars across the whole macro, which the M5
# straps above them pick up.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies

write_db $build_dir/pdn.odb
write_stage_report pdn $build_dir/pdn.rpt
