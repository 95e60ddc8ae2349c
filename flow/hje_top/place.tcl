# Top level placement: scan flops, global placement, stitching, repair and legalization
set input_db floorplan.odb
source flow/hje_top/setup.tcl
read_sdc_strict $::env(TOP_FUNC_SDC)
source flow/hje_top/geometry.tcl
source flow/hje_top/report.tcl

# Scan flops replace the plain ones before placement, so the placer sees their
# size. SDFH has two pins more than DFFHQN, which odb's swapMaster refuses, so each
# flop is built anew under its name. Only the reset synchronizers stay out of scan.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(SL|L|R)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![string match *reset_sync* [$inst getName]]} {
      lappend others [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt] "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
if {[llength $others] > 0} {
  error "registers without a scan twin: [lrange $others 0 9]"
}
puts "scan: $swapped flops swapped"

# The core reset synchronizer gates the ready and valid outputs at both the south
# and the north edge, so it stands at the middle of the spine, half the die from
# each. Left to the placer it sits by its input pin, a die's height from the result
# port. Its scan bypass mux goes with it.
set reset_region [odb::dbRegion_create $block core_reset_sync]
set half_width 2.16
set half_height 1.35
odb::dbBox_create $reset_region \
  [$block micronsToDbu [expr {$spine_middle - $half_width}]] [$block micronsToDbu [expr {$channel_middle - $half_height}]] \
  [$block micronsToDbu [expr {$spine_middle + $half_width}]] [$block micronsToDbu [expr {$channel_middle + $half_height}]]
set reset_group [odb::dbGroup_create $reset_region core_reset_sync]
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync.* [$inst getName]]} {
    $reset_group addInst $inst
    if {[string match *second_stage* [$inst getName]]} {
      foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
          $reset_group addInst [$iterm getInst]
        }
      }
    }
  }
}
if {[llength [$reset_group getInsts]] != 3} {
  error "expected the two synchronizer stages and the bypass mux, found [llength [$reset_group getInsts]] cells"
}

# tie cells
# Synthesis leaves one tie cell for each constant, and the TIEHI net then ran across
# the die to 1,031 macro and flop pins (run top-cts-2). Each load gets its own.
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# global placement, then the pins again once the cells have found their places
set place_density 0.55
with_slices_as_cover {
  global_placement -skip_io -density $place_density
}
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 0 -min_distance $pin_spacing
with_slices_as_cover {
  global_placement -density $place_density
}

source flow/hje_top/scan.tcl
check_constrained

# repair
# Repair leaves a net under case analysis alone, so scan_en is freed while repair
# runs and gets a buffer tree to its 7,325 pins.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20

# legalization
with_slices_as_cover {
  detailed_placement
  check_placement -verbose
}
check_slice_outlines

write_db $build/place.odb
write_def $build/place.def
write_stage_report place $build/place.rpt 20
write_top_notes $build/place.rpt
