# Checks that stop a stage: constraints, macros, supplies and local density

# Reads an SDC and fails on any warning it raises, such as a name that matches nothing
# or a delay on a port of the wrong direction.
proc read_sdc_strict {path} {
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  set problems [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\].*$} $messages]
  if {$problems > 0} {
    error "$path: $problems warnings while reading the constraints"
  }
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    error "check_setup is not clean"
  }
}

proc polygon_points {polygon} {
  set points {}
  set vector [$polygon getPoints]
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [$point getX] [$point getY]
  }
  return $points
}

# Boundary points count as inside.
proc point_in_polygon {x y points} {
  set inside 0
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
    set j [expr {(($i + 1) % $count) * 2}]
    lassign [lrange $points $j [expr {$j + 1}]] x2 y2
    if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)
        && ($x2 - $x1) * ($y - $y1) == ($y2 - $y1) * ($x - $x1)} {
      return 1
    }
    if {($y1 > $y) != ($y2 > $y)} {
      set crossing [expr {$x1 + double($y - $y1) * ($x2 - $x1) / ($y2 - $y1)}]
      if {$x < $crossing} {
        set inside [expr {!$inside}]
      }
    }
  }
  return $inside
}

# A rectangle lies in a rectilinear polygon when its corners do and no vertex of the
# polygon lies strictly inside it.
proc rect_in_polygon {box points} {
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  foreach {x y} [list $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2] {
    if {![point_in_polygon $x $y $points]} {
      return 0
    }
  }
  foreach {x y} $points {
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

# Signal pins of a macro whose centre line is off the tracks of their layer
proc pins_off_track {inst} {
  set block [ord::get_db_block]
  set faults {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        set grid [$block findTrackGrid $layer]
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          lassign [$grid getGridPatternY 0] origin lines step
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          lassign [$grid getGridPatternX 0] origin lines step
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {($centre - $origin) % $step != 0} {
          lappend faults "[$inst getName]/[$mterm getName] is off the [$layer getName] tracks"
        }
      }
    }
  }
  return $faults
}

# Each macro must be fixed, lie inside the core, overlap no other macro, stand on
# the site grid and have its signal pins on tracks.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [polygon_points [$block getCoreAreaPolygon]]
  set site [[lindex [$block getRows] 0] getSite]
  set core_x [[$block getCoreArea] xMin]
  set core_y [[$block getCoreArea] yMin]
  set faults {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {![rect_in_polygon $box $core]} {
      lappend faults "$name is not inside the core"
    }
    if {([$box xMin] - $core_x) % [$site getWidth] != 0 || ([$box yMin] - $core_y) % [$site getHeight] != 0} {
      lappend faults "$name is off the site grid"
    }
    foreach {other other_box} $placed {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend placed $name $box
    lappend faults {*}[pins_off_track $inst]
  }
  foreach fault $faults {
    puts "macro fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] macro faults"
  }
}

# Every supply pin must be on its net.
proc check_supply_pins {} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "floating supply pin [$inst getName]/[$mterm getName]"
        incr floating
      }
    }
  }
  if {$floating > 0} {
    error "$floating supply pins are not connected"
  }
}

# Each supply net's grid must be whole and reach every placed instance. Globally
# placed cells are off their rails, so this waits for detailed placement.
proc check_supply_grid {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc check_supplies {} {
  check_supply_pins
  check_supply_grid
}

# Share of a region, in percent, that standard cells and macros cover
proc region_density {region} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lmap value $region {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set used 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  return [expr {100.0 * $used / (double($x2 - $x1) * ($y2 - $y1))}]
}
