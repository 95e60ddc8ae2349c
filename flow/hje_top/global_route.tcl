# Top level global route on M2 to M7, then repair on its parasitics
set input_db cts.odb
source flow/hje_top/corners.tcl
source flow/hje_top/geometry.tcl
source flow/hje_top/margins.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/global_route_congestion.rpt -verbose

# Repair on global-route parasitics, rerouting what changed
estimate_parasitics -global_routing
global_route -start_incremental
# Margins as in the slice. Without them, release run 4's routed top read 331 ps of
# slew at SS on fifo_data[640] (limit 320 ps), 88 um from an INVx1.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_last_gasp
# Hold first without touching setup, then what is left at any cost to setup. A
# margin of 10 ps here left one scan input at -7.2 ps at FF after the ECO round's
# route (run top-routed-4); the slice went from 10 to 15 for the same reason.
with_slice_output_hold_margin {
  repair_timing -hold -hold_margin 15
  repair_timing -hold -hold_margin 0 -allow_setup_violations
}
with_slices_as_cover {
  detailed_placement
  check_placement -verbose
}
global_route -end_incremental -congestion_report_file $build/global_route_congestion_final.rpt
check_slice_outlines
global_connect
check_supplies

write_db $build/global_route.odb
write_stage_report global_route $build/global_route.rpt 10 global_routing
write_clock_report $build/global_route.rpt
