# hje_slice extraction and hand-off views after the ECO

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/checks.tcl
source flow/common/extract.tcl
source flow/hje_slice_eco/directory.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/eco.odb
source flow/hje_slice/settings.tcl
read_repair_corners $slice_macros
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_platform_rc
set_dont_use $dont_use_cells

set ::routed_path $build_dir/final
rename_bracketed_names
rename_clashing_nets
write_routed_views

set spef $build_dir/final.spef
extract_corners $spef

# Closure
lassign [worst_slacks] setup_slack hold_slack
set violations [router_violations $build_dir/final_eco_drc.rpt]
set directory_slack [directory_slack slow]
puts [format "final: setup %.1f ps, hold %.1f ps, %d router violations, directory address %.1f ps" \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $violations $directory_slack]
set slew_headroom [slew_headroom]
require_slew_headroom $slew_headroom

check_placement -verbose
check_supplies

# Hand-off views
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v
write_sdc $build_dir/final.sdc

write_stage_report final $build_dir/final.rpt 10 read
write_clock_report $build_dir/final.rpt
set report [open $build_dir/final.rpt a]
puts $report "route_violations $violations"
puts $report [format "directory_address_slack_ps %.1f" $directory_slack]
puts $report [format "slew_headroom_pct %.1f" [expr {$slew_headroom * 100}]]
set handle [open $build_dir/apply.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(directory_address_slack_before_ps|standard_cells_before|cells_\w+|fill_\w+|hold_buffers) -?[0-9.]+$} $line]} {
    puts $report $line
  }
}
close $handle
close $report

# The views stay for a look, but an ECO that misses timing or leaves router
# violations fails the stage.
if {$setup_slack < 0 || $hold_slack < 0 || $violations > 0} {
  error "final: the ECO does not close"
}
