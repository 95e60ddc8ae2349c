# Top level ECO round on the routed database, timed on its extracted parasitics
set input_db final.odb
source flow/hje_top/corners.tcl
source flow/hje_top/geometry.tcl
source flow/hje_top/margins.tcl
source flow/common/extract.tcl
source flow/common/fill.tcl

read_corner_spefs $build/final.spef
set_routing_layers -signal M2-M7 -clock M4-M7

# The round's incremental global route stopped on congestion (GRT-0232) with the
# 519 hold buffers of run top-routed-3, so it may end congested here and leave the
# rest to the detailed router.
set ::eco_global_route_args {-allow_congestion}
set ::eco_repair_design_args {-slew_margin 20 -cap_margin 10}

set ::routed_path $build/final
set ::routed_path_drc $build/final_eco_drc.rpt
set ::eco_marker_report $build/detail_route_drc.rpt
# Passes 0 to 4. The router's first passes over the round's 496 nets left 1,274
# and 326 markers, and the big drop comes in pass 3, as in the full route (1,002
# to 33 in run top-routed-4). The top's pass 5 took 49 minutes for five markers in
# run top-routed-2, and its pass 6 over an hour in run top-routed-1.
set ::eco_route_passes 4

# A round that fails leaves the routed database as it was, and the final pass then
# reports the slack that the round could not mend. New cells keep a site from
# their neighbours, as in the slice: the 519 hold buffers of run top-routed-3 were
# legalized so, and the round stopped only in the legalization that ends the
# incremental route, now held off (eco_round).
#
# Hold is repaired to 10 ps, for the nets that the round changes are timed on
# placement estimates (estimate_changed_nets). On run top-routed-5's first
# extraction, the estimate of a signal net's wire capacitance came to more than
# 1.42 times the extracted on a tenth of the 33,814 signal nets and to less than
# 0.78 of it on another tenth (1.0 at the median). Repaired to 5 ps, the round
# of run top-routed-6 ended at +5.0 ps, and the extraction after it read -3.7 ps
# at a FIFO write data pin, behind a register output net that the estimate read
# at 6.69 fF and the extraction at 4.29 fF.
if {[catch {with_slice_output_hold_margin {eco_round $fill_cells 5 10 with_slices_as_cover 1}} message]} {
  puts "eco: the round failed: $message"
  close [open $build/final_eco_failed w]
  exit
}
check_slice_outlines
check_supplies
