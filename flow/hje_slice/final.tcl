# hje_slice extraction and hand-off views, after at most two ECO rounds

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/checks.tcl
source flow/common/extract.tcl
source flow/common/fill.tcl

# The first pass reads the routed database; the passes after an ECO round (eco,
# then second) read the database that the round wrote.
set build_dir $::env(BUILD_DIR)
set pass [expr {[info exists ::env(FINAL_PASS)] ? $::env(FINAL_PASS) : "first"}]
set eco_flag $build_dir/final_eco_needed
file delete $eco_flag
if {$pass eq "first"} {
  file delete $build_dir/final_eco_failed
}
if {$pass eq "first"} {
  read_db $build_dir/detail_route.odb
} else {
  read_db $build_dir/final.odb
}
source flow/hje_slice/settings.tcl
read_repair_corners $slice_macros
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_platform_rc
set_dont_use $dont_use_cells

set ::routed_path $build_dir/final
if {$pass eq "first"} {
  rename_bracketed_names
  rename_clashing_nets
  write_routed_views
}

set spef $build_dir/final.spef
extract_corners $spef

# ECO
#
# A round runs where slack is missed or the router left violations. Extraction
# leaves the wires unfit for routing, so the round runs in a session of its own
# (eco.tcl) on the database written above. A second round runs only where the
# first leaves a pin inside the slew headroom or router violations, since each one
# costs a detailed route.
lassign [worst_slacks] setup_slack hold_slack
puts [format "final: %s pass, setup %.1f ps, hold %.1f ps" $pass \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
set violations [final_route_violations $build_dir $pass]
set slew_headroom [slew_headroom]
set slew_wanted [expr {$slew_headroom < $::slew_headroom_limit}]
set eco_wanted [expr {$setup_slack < 0 || $hold_slack < 0 || $violations > 0 || $slew_wanted}]
set eco_allowed [eco_allowed]
if {(($pass eq "first" && $eco_wanted) || ($pass eq "eco" && ($slew_wanted || $violations > 0))) && $eco_allowed} {
  close [open $eco_flag w]
  puts "final: ECO round needed"
  exit
}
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
puts $report "eco_rounds [dict get {first 0 eco 1 second 2} $pass]"
puts $report [format "slew_headroom_pct %.1f" [expr {$slew_headroom * 100}]]
puts $report "route_violations $violations"
if {$pass eq "first" && $eco_wanted && !$eco_allowed} {
  puts $report "eco_round skipped"
}
if {[file exists $build_dir/final_eco_failed]} {
  puts $report "eco_round failed"
}
close $report
