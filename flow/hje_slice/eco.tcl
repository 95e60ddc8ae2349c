# hje_slice ECO round on the routed database, timed on its extracted parasitics

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/extract.tcl
source flow/common/fill.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/final.odb
source flow/hje_slice/settings.tcl
read_repair_corners $slice_macros
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_platform_rc
set_dont_use $dont_use_cells
read_corner_spefs $build_dir/final.spef
set_routing_layers -signal M2-M6 -clock M5-M6

set ::routed_path $build_dir/final
set ::routed_path_drc $build_dir/final_eco_drc.rpt
set ::eco_marker_report $build_dir/detail_route_drc.rpt
set ::eco_route_passes 16
set ::eco_repair_design_args {-slew_margin 20 -cap_margin 10}

# A round that fails leaves the routed database as it was, and the final pass then
# reports the slack that the round could not mend. Hold is repaired to 10 ps, since
# flat timing reads hold inside the slice 4 to 6 ps worse than the slice alone.
if {[catch {eco_round $fill_cells 5 10} message]} {
  puts "eco: the round failed: $message"
  close [open $build_dir/final_eco_failed w]
  exit
}
check_placement -verbose
check_supplies
