# hje_slice floorplan: the L-shaped die, rows and tracks

source flow/common/platform.tcl
source flow/common/report.tcl

set build_dir $::env(BUILD_DIR)
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

read_platform_lefs $macros
read_platform_libraries slow $macros
read_verilog $build_dir/synth.v
link_design hje_slice
read_sdc $::env(FUNC_SDC)

source flow/hje_slice/settings.tcl

puts [format "outline: die %.3f x %.3f um, notch %.3f x %.3f um at the north-west corner" \
  $die_width $die_height $notch_width $notch_height]
puts [format "outline: macros %.1f um2, planned cells %.1f um2, core L %.1f um2 needed at %.0f%%" \
  $macro_area $planned_cell_area $core_l_area [expr {100 * $target_utilization}]]

# The die is a polygon, so the rows are made only inside the L and nothing can be
# placed in the notch.
initialize_floorplan -site asap7sc7p5t -die_area $die_polygon -core_area $core_polygon
source $platform_dir/openRoad/make_tracks.tcl

# The slice routes on M1 to M6 and leaves M7 and above to the top.
set_routing_layers -signal M2-M6 -clock M4-M6

write_db $build_dir/floorplan.odb
write_stage_report floorplan $build_dir/floorplan.rpt
