# hje_top, functional mode

# core clock
create_clock -name clk -period 938 [get_ports clk]

# register clock
# clk_reg is clk divided by two in the chip's clock controller, with its rising edges
# on those of clk. We keep the two related, so every path between them is timed.
create_clock -name clk_reg -period 1876 [get_ports clk_reg]

# uncertainty
set_clock_uncertainty -setup 30 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 10 [get_clocks {clk clk_reg}]

# The chip delivers clk_reg on a tree of its own, so its pin may run up to 30 ps
# ahead of clk's or behind it. Paths between the clocks carry that offset on top of
# the 30 and 10 ps, in both directions.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_reg] -setup 60
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_reg] -hold 40
set_clock_uncertainty -from [get_clocks clk_reg] -to [get_clocks clk] -setup 60
set_clock_uncertainty -from [get_clocks clk_reg] -to [get_clocks clk] -hold 40

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file view is typical only, so we derate it by 10% each way.
set register_files [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files

# Both test inputs are low in functional mode, and scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set result_outputs [get_ports {m_axis_result_tdata* m_axis_result_tkeep* m_axis_result_tuser m_axis_result_tvalid m_axis_result_tlast}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {s_axis_build_tready s_axis_probe_tready}]
set_load 10 $result_outputs
set_load 5 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_load 5 [get_ports scan_out*]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival clk_reg]

# build and probe streams
set stream_inputs [get_ports {s_axis_build_tdata* s_axis_build_tvalid s_axis_build_tlast s_axis_probe_tdata* s_axis_probe_tvalid s_axis_probe_tlast}]
set stream_outputs [get_ports {s_axis_build_tready s_axis_probe_tready}]
set_input_delay {*}$core_outside -max 375 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 375 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# result stream
set_output_delay {*}$core_outside -max 470 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 470 [get_ports m_axis_result_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_result_tready]

# register port
set register_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$register_outside -max 845 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 845 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# scan chains
# The scan pins sit beside the stream pins on the south edge and take their budget here.
set_input_delay {*}$core_outside -max 375 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 375 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets
# The core reset asserts at any time and releases through a two-stage synchronizer on clk,
# so only its recovery at the synchronizer matters. We bound it by one clk period and drop
# the removal check.
set_max_delay -ignore_clock_latency 938 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The register reset does the same on clk_reg, with a bound of one clk_reg period.
set_max_delay -ignore_clock_latency 1876 -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
