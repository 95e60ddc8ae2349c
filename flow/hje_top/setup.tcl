# Views, checks and parasitics of the top level at the slow corner
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/report.tcl

set build $::env(TOP_BUILD)
set top_macros {fakeregfile_64x64}

read_db $build/$input_db
read_platform_libraries slow $top_macros
read_liberty $::env(SLICE_LIB)
set_platform_rc
set_dont_use $dont_use_cells

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
