# hje_top, scan shift

# shift clocks
# The tester runs both clocks at the shift period and in phase.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]

# uncertainty
set_clock_uncertainty -setup 30 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 10 [get_clocks {clk clk_reg}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file view is typical only, so we derate it by 10% each way.
set register_files [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files

# Both test inputs stay high for the whole of this mode, so the reset ports
# drive the internal resets past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set result_outputs [get_ports {m_axis_result_tdata* m_axis_result_tkeep* m_axis_result_tuser m_axis_result_tvalid m_axis_result_tlast}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {s_axis_build_tready s_axis_probe_tready}]
set_load 10 $result_outputs
set_load 5 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_load 5 [get_ports scan_out*]

# tester budgets
# The tester gives every port a quarter of the shift period, against the clock of its interface.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival clk_reg]
set tester_delay [expr {0.25 * 5000}]

set register_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$register_outside -max $tester_delay $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max $tester_delay $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

set core_inputs [get_ports {s_axis_build_tdata* s_axis_build_tvalid s_axis_build_tlast s_axis_probe_tdata* s_axis_probe_tvalid s_axis_probe_tlast m_axis_result_tready scan_in*}]
set core_outputs [concat [get_ports {s_axis_build_tready s_axis_probe_tready scan_out*}] $result_outputs]
set_input_delay {*}$core_outside -max $tester_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# resets
# As in functional mode both resets are asynchronous. The tester holds them inactive
# through the shift, so we bound each by the three quarters of the period that the
# tester leaves and drop the removal check.
set_max_delay -ignore_clock_latency 3750 -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
