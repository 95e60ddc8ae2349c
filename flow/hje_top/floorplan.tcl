# Top level floorplan: slices, result FIFOs, rows, taps, pins and power grid
set input_db synth.odb
source flow/hje_top/setup.tcl
read_sdc_strict $::env(TOP_FUNC_SDC)
source flow/hje_top/geometry.tcl
source flow/hje_top/report.tcl

# die and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# slices
foreach {name place} $slice_places {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
set slices [slice_instances]
if {[llength $slices] != 4} {
  error "expected four hje_slice instances, found [llength $slices]"
}

# Result FIFOs: the four banks of slice i stand side by side in its notch, from
# the slice body towards the spine, pins facing the spine. The slice's bounding
# box covers its notch, so these overlap it by design.
set fifo_master [[ord::get_db] findMaster $fifo_master_name]
set fifo_width [to_um [$fifo_master getWidth]]
set fifo_macros {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $fifo_master} {
    continue
  }
  if {![regexp {u_fifo(\d).*bank\D*(\d)} [$inst getName] -> fifo bank]} {
    error "cannot tell the FIFO and bank of [$inst getName]"
  }
  set slice [lindex $slices $fifo]
  lassign [slice_notch_rect $slice] notch_x1 notch_y1 notch_x2 notch_y2
  set slot [expr {3 - $bank}]
  set y [expr {$notch_y1 + $fifo_floor}]
  if {[$slice getOrient] eq "MY"} {
    set x [expr {$notch_x1 + $fifo_halo + $slot * ($fifo_width + $fifo_gap)}]
    set orient MY
  } else {
    set x [expr {$notch_x2 - $fifo_halo - $slot * ($fifo_width + $fifo_gap) - $fifo_width}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -allow_overlap
  lappend fifo_macros $inst
}
if {[llength $fifo_macros] != 16} {
  error "expected 16 result FIFO macros, found [llength $fifo_macros]"
}
set faults {}
foreach inst [concat $slices $fifo_macros] {
  lappend faults {*}[pins_off_track $inst]
}
if {[llength $faults] > 0} {
  error "macro pins off their tracks: [lrange $faults 0 9]"
}

# Rows exist only in the spine, the channel and the notches, never over an L body.
set west_edge 0.0
set east_edge $die_width
set south_edge 0.0
set north_edge $die_height
foreach slice $slices {
  set box [$slice getBBox]
  if {[$slice getOrient] eq "MY"} {
    set west_edge [expr {max($west_edge, [to_um [$box xMax]])}]
  } else {
    set east_edge [expr {min($east_edge, [to_um [$box xMin]])}]
  }
  if {[to_um [$box yMin]] < $die_height / 2} {
    set south_edge [expr {max($south_edge, [to_um [$box yMax]])}]
  } else {
    set north_edge [expr {min($north_edge, [to_um [$box yMin]])}]
  }
}
set spine [expr {$east_edge - $west_edge}]
set channel [expr {$north_edge - $south_edge}]
puts [format "spine %.3f um, channel %.3f um" $spine $channel]
if {$spine < 24.0 || $spine > 40.0 || $channel > $channel_limit} {
  error "the spine must be 24 to 40 um wide and the channel at most $channel_limit um high"
}

# Rails on the die edge lose their vias, so the spine rows stop short of it.
set row_areas [list \
  [list [expr {$west_edge + $body_halo}] $edge_margin [expr {$east_edge - $body_halo}] [expr {$die_height - $edge_margin}]] \
  [list 0.0 [expr {$south_edge + $body_halo}] $die_width [expr {$north_edge - $body_halo}]]]

# Notch rows run on into the spine. The grid generator drops rails that lie
# wholly inside a slice's bounding box, so a row must not end inside the notch.
foreach slice $slices {
  lassign [slice_notch_rect $slice] x1 y1 x2 y2
  if {[$slice getOrient] eq "MY"} {
    set x1 [expr {$x1 + $body_halo}]
    set x2 [expr {$x2 + $body_halo}]
  } else {
    set x1 [expr {$x1 - $body_halo}]
    set x2 [expr {$x2 - $body_halo}]
  }
  lappend row_areas [list $x1 [expr {$y1 + $body_halo}] $x2 $y2]
}

# One keep-out covers each FIFO with the channels between its banks, which
# are left to the pins, and reaches the slice body.
set row_keepouts {}
foreach slice $slices {
  set keepout {}
  foreach inst $fifo_macros {
    regexp {u_fifo(\d)} [$inst getName] -> fifo
    if {[lindex $slices $fifo] ne $slice} {
      continue
    }
    set box [$inst getBBox]
    set rect [list [expr {[to_um [$box xMin]] - $fifo_halo}] [expr {[to_um [$box yMin]] - $fifo_halo}] \
                   [expr {[to_um [$box xMax]] + $fifo_halo}] [expr {[to_um [$box yMax]] + $fifo_halo}]]
    if {$keepout eq {}} {
      set keepout $rect
    } else {
      lassign $keepout x1 y1 x2 y2
      lassign $rect u1 v1 u2 v2
      set keepout [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
    }
  }
  lappend row_keepouts $keepout
}

proc subtract_span {spans cut_left cut_right} {
  set result {}
  foreach span $spans {
    lassign $span left right
    if {$cut_right <= $left || $cut_left >= $right} {
      lappend result $span
      continue
    }
    if {$cut_left > $left} {
      lappend result [list $left $cut_left]
    }
    if {$cut_right < $right} {
      lappend result [list $cut_right $right]
    }
  }
  return $result
}

set row_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bottom [to_um [$box yMin]]
  set row_top [to_um [$box yMax]]
  set spans {}
  foreach area $row_areas {
    lassign $area x1 y1 x2 y2
    if {$y1 <= $row_bottom + 1e-6 && $row_top <= $y2 + 1e-6} {
      set spans [subtract_span $spans $x1 $x2]
      lappend spans [list $x1 $x2]
    }
  }
  foreach keepout $row_keepouts {
    lassign $keepout x1 y1 x2 y2
    if {$y1 < $row_top && $y2 > $row_bottom} {
      set spans [subtract_span $spans $x1 $x2]
    }
  }
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  foreach span [lsort -real -index 0 $spans] {
    lassign $span left right
    set first_site [expr {int(ceil($left / $site_width - 1e-6))}]
    set last_site [expr {int(floor($right / $site_width + 1e-6))}]
    set sites [expr {$last_site - $first_site}]
    if {$sites < 10} {
      continue
    }
    set x [expr {$first_site * [$site getWidth]}]
    odb::dbRow_create $block ROW_$row_count $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    incr row_count
  }
  odb::dbRow_destroy $row
}
puts "rows after cutting to the spine, channel and notches: $row_count"

# taps
with_slices_as_cover {
  tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $fifo_halo \
    -halo_width_y $fifo_halo
}

# pins
# Stream, register, test, clock and reset pins take the spine's south edge and the
# result pins its north edge. Both clocks enter at the middle, on M5 tracks, fixed
# there so that the pin placer leaves them.
set spine_left [expr {$spine_middle - $spine_width / 2 + 1.0}]
set spine_right [expr {$spine_middle + $spine_width / 2 - 1.0}]
set m5_pitch 0.048
set m5_offset 0.012
set clock_x [expr {$m5_offset + round(($spine_middle - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list [expr {$clock_x - 10 * $m5_pitch}] 0.15] -pin_size {0.024 0.3}
place_pin -pin_name clk_reg -layer M5 -location [list [expr {$clock_x + 10 * $m5_pitch}] 0.15] -pin_size {0.024 0.3}
set_io_pin_constraint -pin_names [get_ports m_axis_result_*] -region top:$spine_left-$spine_right
set_io_pin_constraint -pin_names [get_ports -filter "name !~ m_axis_result_* && name !~ clk*"] -region bottom:$spine_left-$spine_right
# Other pins keep 1 um from the clock pins, since the clock's wire keeps double
# spacing and the router left a spacing marker at a neighbour's pin (run top-routed-2).
set clock_keepout [format "bottom:%.3f-%.3f" [expr {$clock_x - 10 * $m5_pitch - 1.0}] \
  [expr {$clock_x + 10 * $m5_pitch + 1.0}]]
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 0 -min_distance $pin_spacing \
  -exclude $clock_keepout

# power grid
source flow/hje_top/pdn.tcl
check_supplies

write_db $build/floorplan.odb
write_stage_report floorplan $build/floorplan.rpt
write_top_notes $build/floorplan.rpt
