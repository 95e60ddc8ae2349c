# Floorplan sizes of the top level, derived from the slice abstract
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

# slice outline
set slice_master [[ord::get_db] findMaster hje_slice]
if {$slice_master eq "NULL"} {
  error "the slice abstract is not loaded"
}
set slice_width [to_um [$slice_master getWidth]]
set slice_height [to_um [$slice_master getHeight]]

# The abstract carries no outline, so we read the notch from its shapes. In R0
# the notch is the north-west corner that no obstruction or pin covers.
set slice_shapes {}
foreach obstruction [$slice_master getObstructions] {
  lappend slice_shapes [list [to_um [$obstruction xMin]] [to_um [$obstruction yMin]] \
                             [to_um [$obstruction xMax]] [to_um [$obstruction yMax]]]
}
foreach mterm [$slice_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend slice_shapes [list [to_um [$box xMin]] [to_um [$box yMin]] \
                                 [to_um [$box xMax]] [to_um [$box yMax]]]
    }
  }
}
set notch_width $slice_width
foreach shape $slice_shapes {
  lassign $shape x1 y1 x2 y2
  if {$y2 > $slice_height - 1.0} {
    set notch_width [expr {min($notch_width, $x1)}]
  }
}
set notch_floor 0.0
foreach shape $slice_shapes {
  lassign $shape x1 y1 x2 y2
  if {$x1 < $notch_width} {
    set notch_floor [expr {max($notch_floor, $y2)}]
  }
}
set notch_height [expr {$slice_height - $notch_floor}]
if {$notch_width < 10.0 || $notch_height < 30.0} {
  error [format "no notch found in the slice abstract (%.2f x %.2f um)" $notch_width $notch_height]
}

# top level
set edge_margin 1.0
set spine_width 35.0

# About 400 ports share the spine's south edge on M3 and M5. At 0.096 um apart the
# pin placer packed them beside their cells, up to 39 in 2 um, and global route
# overflowed across that stretch of the edge (run top-cts-1). At 0.144 um they
# spread over the whole edge.
set pin_spacing 0.144
set channel_height 9.6
set channel_limit 10.0
set die_width [snap_up [expr {2 * $edge_margin + 2 * $slice_width + $spine_width}] $site_width]
set die_height [snap_up [expr {2 * $edge_margin + 2 * $slice_height + $channel_height}] $row_height]

# Slices face the spine: MY in the west column and R0 in the east, notches at the top.
set east_x [expr {$edge_margin + $slice_width + $spine_width}]
set north_y [expr {$edge_margin + $slice_height + $channel_height}]
set slice_places [list \
  u_slice0 [list $edge_margin $edge_margin MY] \
  u_slice1 [list $edge_margin $north_y MY] \
  u_slice2 [list $east_x $edge_margin R0] \
  u_slice3 [list $east_x $north_y R0]]

# The middle of the spine, in the channel between the slice rows
set spine_middle [expr {$die_width / 2}]
set channel_middle [expr {$edge_margin + $slice_height + $channel_height / 2}]

# result FIFO macros in the notches
set fifo_master_name fakeregfile_64x64
set fifo_gap 5.0
set fifo_floor 20.0

# keep-outs for rows
set body_halo 0.5
set fifo_halo 1.0

# A rectangle in the slice's own R0 frame, moved to the die by the instance's placement.
proc slice_to_die {inst rect} {
  lassign $rect x1 y1 x2 y2
  set box [$inst getBBox]
  set left [to_um [$box xMin]]
  set bottom [to_um [$box yMin]]
  set orient [$inst getOrient]
  if {$orient eq "MY" || $orient eq "R180"} {
    lassign [list [expr {$::slice_width - $x2}] [expr {$::slice_width - $x1}]] x1 x2
  }
  if {$orient eq "MX" || $orient eq "R180"} {
    lassign [list [expr {$::slice_height - $y2}] [expr {$::slice_height - $y1}]] y1 y2
  }
  return [list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]]
}

proc slice_body_rects {inst} {
  set lower [list 0.0 0.0 $::slice_width $::notch_floor]
  set upper [list $::notch_width $::notch_floor $::slice_width $::slice_height]
  return [list [slice_to_die $inst $lower] [slice_to_die $inst $upper]]
}

proc slice_notch_rect {inst} {
  return [slice_to_die $inst [list 0.0 $::notch_floor $::notch_width $::slice_height]]
}

proc slice_instances {} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "hje_slice"} {
      lappend insts $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# The placement tools read a block by its bounding box, which covers the notch.
# We hand the slices to them as cover cells, so the rows alone say where cells go.
proc with_slices_as_cover {body} {
  set master [[ord::get_db] findMaster hje_slice]
  $master setType COVER
  set status [catch {uplevel 1 $body} result]
  $master setType BLOCK
  if {$status} {
    error $result
  }
  return $result
}

# The tools check a hardened block by its bounding box, so the L bodies are checked here.
proc check_slice_outlines {} {
  set slices [slice_instances]
  if {[llength $slices] != 4} {
    error "expected four slices to check against, found [llength $slices]"
  }
  set bodies {}
  foreach slice $slices {
    lappend bodies {*}[slice_body_rects $slice]
  }
  set faults {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "hje_slice"} {
      continue
    }
    if {![$inst isPlaced]} {
      lappend faults "[$inst getName] is not placed"
      continue
    }
    set box [$inst getBBox]
    set x1 [to_um [$box xMin]]
    set y1 [to_um [$box yMin]]
    set x2 [to_um [$box xMax]]
    set y2 [to_um [$box yMax]]
    foreach body $bodies {
      lassign $body u1 v1 u2 v2
      if {$x1 < $u2 - 1e-4 && $u1 < $x2 - 1e-4 && $y1 < $v2 - 1e-4 && $v1 < $y2 - 1e-4} {
        lappend faults "[$inst getName] ([[$inst getMaster] getName]) lies in a slice body"
        break
      }
    }
  }
  foreach fault [lrange $faults 0 19] {
    puts "outline fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] instances break the slice outlines"
  }
  puts "outline: every instance stays off the [llength $bodies] L body rectangles"
}
