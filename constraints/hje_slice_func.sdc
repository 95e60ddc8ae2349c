# hje_slice, functional mode

# core clock
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so we derate them by 10% each way.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# The shift enable is low in functional mode, and scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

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

# spine budgets
# Every slice port is a register-to-register path through the spine. The spine takes
# 60% of the period (563 ps) and the slice keeps the other 40% (375 ps) on its side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_delay [expr {0.6 * 938}]

# command queue
set command_inputs [get_ports {cmd_valid cmd_op* cmd_tuple*}]
set_input_delay {*}$outside -max $spine_delay $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max $spine_delay [get_ports cmd_credit]
set_output_delay {*}$outside -min 0 [get_ports cmd_credit]

# results
set result_outputs [get_ports {res_valid res_data* res_null res_end}]
set_output_delay {*}$outside -max $spine_delay $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max $spine_delay [get_ports res_credit]
set_input_delay {*}$outside -min 0 [get_ports res_credit]

# configuration
set config_inputs [get_ports {cfg_valid cfg_addr* cfg_data*}]
set_input_delay {*}$outside -max $spine_delay $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

# status
set status_outputs [get_ports {sts_idle sts_overflow}]
set_output_delay {*}$outside -max $spine_delay $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# reset from the spine register
set_input_delay {*}$outside -max $spine_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains
set_input_delay {*}$outside -max $spine_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $spine_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
