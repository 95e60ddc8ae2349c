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

# Planned drivers
# The result path's heads cross the spine from the lower FIFOs to the north pipes
# and on to the merge, 80 to 220 um, and synthesis drives them with x1 and x2 cells.
# Their placement estimate passed, but routed they read up to 12% over their slew
# limit (fifo_data[640] behind an INVx1 over 88 um, release run 4). Every net whose
# farthest load is more than 60 um from a weak driver gets an x4 driver of the same
# function, or, where the library has none, a BUFx4f beside the driver.
set long_net 60.0
set resized 0
set buffered 0
set long_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  set master_name [[[$driver getInst] getMaster] getName]
  if {![regexp {^([A-Z][A-Z0-9]*?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> function drive fast vt]} continue
  if {$drive >= 3 || [string match ICG* $function]} continue
  if {[lsearch -exact [lmap load $loads {[$load getMTerm] getName}] CLK] >= 0} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set farthest 0.0
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    set farthest [expr {max($farthest, (abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu))}]
  }
  if {$farthest <= $long_net} continue
  lappend long_nets [list $net $driver $function $vt $driver_x $driver_y]
}
foreach item $long_nets {
  lassign $item net driver function vt driver_x driver_y
  set strong "NULL"
  foreach name [list ${function}x4_ASAP7_75t_$vt ${function}x4f_ASAP7_75t_$vt] {
    set strong [[ord::get_db] findMaster $name]
    if {$strong ne "NULL"} break
  }
  if {$strong ne "NULL"} {
    [$driver getInst] swapMaster $strong
    incr resized
  } else {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$vt -net [$net getName] \
      -location [list [to_um $driver_x] [to_um $driver_y]] \
      -buffer_name planned_driver_$buffered -net_name planned_driver_net_$buffered
    incr buffered
  }
}
puts "planned drivers: [llength $long_nets] nets over $long_net um, $resized drivers resized, $buffered buffered"

# repair
# buffer_ports and repair leave a port under case analysis alone. scan_mode gets a
# buffer at its pin: left to the port, its net ran 155 um up from the pin with
# 22.1 fF of wire, and its far load read 275.6 ps of slew at SS against 320
# (release run 6). scan_en, and now scan_mode, are freed while repair runs, so
# that scan_en gets a buffer tree to its 7,325 pins and scan_mode's buffered net
# is repaired too. buffer_ports runs with both held, as before: freed there as
# well, scan_en's tree started from a port buffer and left an ICG's SE pin 107 um
# from its driver at 327.6 ps of slew (release run 7's first top).
estimate_parasitics -placement
buffer_ports
set scan_mode_port [$block findBTerm scan_mode]
if {$scan_mode_port eq "NULL"} {
  error "no input port scan_mode"
}
set port_box [[lindex [$scan_mode_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net scan_mode -location [list $port_x $port_y] \
  -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered
set test_ports [get_ports {scan_en scan_mode}]
if {[llength $test_ports] != 2} {
  error "expected the input ports scan_en and scan_mode"
}
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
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
