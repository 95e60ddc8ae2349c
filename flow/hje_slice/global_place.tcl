# hje_slice global placement, timing-driven

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/checks.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/pdn.odb
source flow/hje_slice/settings.tcl
read_platform_libraries slow $slice_macros
read_sdc_strict $::env(FUNC_SDC)
set_platform_rc
set_dont_use $dont_use_cells

check_constrained
check_supply_grid

# The ECO room is a partial blockage for global placement only. The detailed placer
# treats any blockage as hard and would empty it, so it is removed afterwards.
set region [eco_region]
create_blockage -region $region -max_density $eco_region_density
puts "place: ECO room $region held to $eco_region_density% in global placement"
global_placement -timing_driven -routability_driven -density $place_density
foreach blockage [$block getBlockages] {
  if {![$blockage isSystemReserved]} {
    odb::dbBlockage_destroy $blockage
  }
}

# The timing-driven passes add buffers, whose supply pins are joined here.
global_connect
check_macros
check_supply_pins

write_db $build_dir/global_place.odb
write_stage_report global_place $build_dir/global_place.rpt
