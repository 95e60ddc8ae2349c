# Top level extraction and hand-off views, after at most two ECO rounds

# The first pass reads the routed database; the passes after an ECO round (eco,
# then second) read the database that the round wrote.
set pass [expr {[info exists ::env(FINAL_PASS)] ? $::env(FINAL_PASS) : "first"}]
set input_db [expr {$pass eq "first" ? "detail_route.odb" : "final.odb"}]
source flow/hje_top/corners.tcl
source flow/hje_top/geometry.tcl
source flow/hje_top/report.tcl
source flow/common/extract.tcl
source flow/common/fill.tcl

set eco_flag $build/final_eco_needed
file delete $eco_flag
if {$pass eq "first"} {
  file delete $build/final_eco_failed
}
set ::routed_path $build/final
if {$pass eq "first"} {
  rename_bracketed_names
  rename_clashing_nets
  write_routed_views
}

set spef $build/final.spef
extract_corners $spef

# ECO
#
# A round runs where slack is missed or the router left violations. Extraction
# leaves the wires unfit for routing, so the round runs in a session of its own
# (eco.tcl) on the database written above. The slices' wiring sits inside their
# abstracts, so the top's own nets are all that a round reroutes.
lassign [worst_slacks] setup_slack hold_slack
puts [format "final: %s pass, setup %.1f ps, hold %.1f ps" $pass \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
set violations [final_route_violations $build $pass]

# A round reroutes nets after its repair has judged them, and a rerouted net can
# grow (run top-slew-1: 19.5 to 22.5 fF), so where the first round leaves a pin
# inside the slew headroom, or router violations, a second one repairs on the
# first one's extraction and routes the nets of its markers again.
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

# A round removes fill, adds and moves cells and legalizes them, so the placement
# is checked again on what goes out.
check_slice_outlines
with_slices_as_cover {
  check_placement -verbose
}
check_supplies

# Hand-off views
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v
write_sdc $build/final.sdc

write_stage_report final $build/final.rpt 10 read
write_clock_report $build/final.rpt
write_top_notes $build/final.rpt
set report [open $build/final.rpt a]
puts $report "eco_rounds [dict get {first 0 eco 1 second 2} $pass]"
puts $report [format "slew_headroom_pct %.1f" [expr {$slew_headroom * 100}]]
puts $report "route_violations $violations"
if {$pass eq "first" && $eco_wanted && !$eco_allowed} {
  puts $report "eco_round skipped"
}
if {[file exists $build/final_eco_failed]} {
  puts $report "eco_round failed"
}
close $report
