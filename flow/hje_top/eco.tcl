# Top level ECO round on the routed database, timed on its extracted parasitics
set input_db final.odb
source flow/hje_top/corners.tcl
source flow/hje_top/geometry.tcl
source flow/common/extract.tcl
source flow/common/fill.tcl

read_corner_spefs $build/final.spef
set_routing_layers -signal M2-M7 -clock M4-M7

set ::routed_path $build/final
set ::routed_path_drc $build/final_eco_drc.rpt
# Passes 0 to 2 only. The top's pass 5 took 49 minutes for five markers in run
# top-routed-2, and its pass 6 over an hour in run top-routed-1.
set ::eco_route_passes 2

# A round that fails leaves the routed database as it was, and the final pass then
# reports the slack that the round could not mend. New cells get no padding: with a
# site each side, 519 hold buffers at the FIFO macros' write pins found no room in
# the notches (DPL-0036, run top-routed-3).
if {[catch {eco_round $fill_cells 5 5 with_slices_as_cover 0} message]} {
  puts "eco: the round failed: $message"
  close [open $build/final_eco_failed w]
  exit
}
check_slice_outlines
check_supplies
