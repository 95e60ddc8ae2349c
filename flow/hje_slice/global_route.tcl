# hje_slice global route on M2 to M6, then repair on its parasitics

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/checks.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/cts.odb
source flow/hje_slice/settings.tcl
read_repair_corners $slice_macros
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_platform_rc
set_dont_use $dont_use_cells

# Clocks route on M5 and M6. On M4 they snaked through the congested channel
# between the entry banks, up to three times their length (the entry_row_low gate's
# 32 um net routed 102 um), and that group came 200 ps late at slow after extraction
# (run slice-routed-3). M5 and M6 are 19% and 10% used.
set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2-M6 $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $build_dir/global_route_congestion.rpt \
  -verbose

# Scan inputs short of hold
#
# Repair stops on some scan shift paths where a register's output reaches the next
# register's scan input directly (RSZ-0064, hold -60 ps at global route in run
# slice-routed-3, -31.6 ps after extraction). Each scan input still short of the
# margin gets buffers of its own in front of it, one for every 8 ps missed at fast.
# The scan input is read in shift mode only, at a 5 ns period.
proc delay_scan_inputs {margin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set inserted 0
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SI"]
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack >= $margin} continue
    set count [expr {int(ceil(($margin - $slack) / 8.0))}]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
      set name "scan_hold_${inserted}"
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr inserted
    }
    $iterm connect $net
  }
  puts "global_route: $inserted buffers in front of scan inputs short of hold"
}

# Repair on global-route parasitics, rerouting what changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_last_gasp
# Hold keeps 15 ps here: at 10, an entry bank's write data pin missed by 0.47 ps
# at FF after extraction (run slice-routed-4).
repair_timing -hold -hold_margin 15 -allow_setup_violations -max_buffer_percent 40
delay_scan_inputs 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/global_route_congestion_final.rpt
check_placement -verbose
global_connect
check_supplies

write_db $build_dir/global_route.odb
write_guides $build_dir/global_route.guide
write_stage_report global_route $build_dir/global_route.rpt 10 global_routing
write_clock_report $build_dir/global_route.rpt
