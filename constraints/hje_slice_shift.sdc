# hje_slice, scan shift

# shift clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so we derate them by 10% each way.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# The shift enable stays high for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# write_timing_model counts a port's driving cell into every arc of the slice's view,
# so the view writer sets port_driver to an empty string before it reads this file.
if {![info exists ::port_driver]} {
    set ::port_driver BUFx2_ASAP7_75t_R
}
if {$::port_driver ne ""} {
    set_driving_cell -lib_cell $::port_driver -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# tester budgets
# The tester gives every port a quarter of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tester_delay [expr {0.25 * 5000}]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $tester_delay $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $tester_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
