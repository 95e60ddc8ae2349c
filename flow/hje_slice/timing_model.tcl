# hje_slice Liberty view for one corner

source flow/common/platform.tcl

set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
read_db $build_dir/place.odb
source flow/hje_slice/settings.tcl
read_platform_libraries $corner $slice_macros

# write_timing_model would count the ports' driving cell into every arc, so the SDC
# is read without it.
set ::port_driver ""
read_sdc $::env(FUNC_SDC)

# The top derates the slice instance like any cell, so the general 5% stays out of
# the view. The fakerams keep their 10%, which the top cannot apply inside the slice.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set_platform_rc
estimate_parasitics -placement
write_timing_model -library_name hje_slice_$corner -cell_name hje_slice \
  $build_dir/abstract/hje_slice_$corner.lib
