# Floorplan and scan targets of the placed hje_slice (database in SLICE_DB)

set root [file dirname [file dirname [file normalize [info script]]]]

# Targets
set aspect_target 1.6
set aspect_tolerance 0.02
set notch_target_pct 20.0
set notch_tolerance_pct 3.0
set utilization_target 0.53
set utilization_ceiling_pct 60.0
set eco_density_limit_pct 50.0
set eco_row_share_pct 90.0
set clock_pin_tolerance 0.048
set signal_pin_layers {M4 M5}
set top_layer M6
set chain_count 4
set chain_spread_pct 1.0

# Database and settings
#
# Nothing can be judged without them, so either one missing ends the check at once.
if {![info exists ::env(SLICE_DB)] || ![file readable $::env(SLICE_DB)]} {
  puts "FAIL database: SLICE_DB is unset or not readable"
  exit 1
}
if {[catch {
  read_db $::env(SLICE_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  source $root/flow/common/checks.tcl
  source $root/flow/common/report.tcl
  source $root/flow/hje_slice/settings.tcl
} message]} {
  puts "FAIL database: $message"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Items
#
# Each body runs at global level and ends with its verdict and figure. A body that
# raises an error fails its item with the error as the figure.
set failures 0
set warnings 0
set items 0

proc verdict {pass figure} {
  return [list [expr {$pass ? "PASS" : "FAIL"}] $figure]
}

proc item {name body} {
  global failures warnings items
  set code [catch {uplevel #0 $body} result]
  if {$code ni {0 2} || [lindex $result 0] ni {PASS WARN FAIL} || [llength $result] != 2} {
    set result [list FAIL "not measured: [lindex [split $result \n] 0]"]
  }
  lassign $result status figure
  puts [format "%-4s %-19s %s" $status $name $figure]
  incr items
  if {$status eq "FAIL"} {
    incr failures
  } elseif {$status eq "WARN"} {
    incr warnings
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Distance between two boxes, as a square halo measures it
proc clearance {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {max(0, $bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2)}]
}

proc overlap_area {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Outline

item outline_shape {
  set unique {}
  foreach {x y} [polygon_points [$block getDieAreaPolygon]] {
    if {[lrange $unique end-1 end] ne [list $x $y]} {
      lappend unique $x $y
    }
  }
  if {[lrange $unique 0 1] eq [lrange $unique end-1 end]} {
    set unique [lrange $unique 0 end-2]
  }
  set vertices {}
  set count [expr {[llength $unique] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $unique [expr {2 * (($i + $count - 1) % $count)}] end] xp yp
    lassign [lrange $unique [expr {2 * $i}] end] x y
    lassign [lrange $unique [expr {2 * (($i + 1) % $count)}] end] xn yn
    if {($x - $xp) * ($yn - $y) - ($y - $yp) * ($xn - $x) != 0} {
      lappend vertices $x $y
    }
  }

  set xs [lsort -integer -unique [lmap {x y} $vertices {set x}]]
  set ys [lsort -integer -unique [lmap {x y} $vertices {set y}]]
  set die_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  lassign $die_box x1 y1 x2 y2

  set rectilinear 1
  set count [expr {[llength $vertices] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $vertices [expr {2 * $i}] end] x y
    lassign [lrange $vertices [expr {2 * (($i + 1) % $count)}] end] xn yn
    if {$x != $xn && $y != $yn} {
      set rectilinear 0
    }
  }
  set missing {}
  foreach corner {south-west south-east north-east north-west} x [list $x1 $x2 $x2 $x1] y [list $y1 $y1 $y2 $y2] {
    set found 0
    foreach {vx vy} $vertices {
      if {$vx == $x && $vy == $y} {
        set found 1
      }
    }
    if {!$found} {
      lappend missing $corner $x $y
    }
  }

  # The one vertex off the box's edges is the notch's inner corner.
  set figure "$count vertices, box [um [expr {$x2 - $x1}]] x [um [expr {$y2 - $y1}]] um"
  if {$count != 6 || !$rectilinear || [llength $missing] != 3} {
    verdict 0 "not an L: $figure, [expr {[llength $missing] / 3}] box corners cut"
  } else {
    foreach {x y} $vertices {
      if {$x != $x1 && $x != $x2 && $y != $y1 && $y != $y2} {
        set inner [list $x $y]
      }
    }
    lassign $missing notch_corner corner_x corner_y
    lassign $inner inner_x inner_y
    set notch_box [list [expr {min($inner_x, $corner_x)}] [expr {min($inner_y, $corner_y)}] \
      [expr {max($inner_x, $corner_x)}] [expr {max($inner_y, $corner_y)}]]
    verdict 1 "L polygon, $figure"
  }
}

item outline_aspect {
  lassign $die_box x1 y1 x2 y2
  set aspect [expr {double($y2 - $y1) / ($x2 - $x1)}]
  verdict [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] \
    [format "height/width %.3f, target %.1f within %.0f%%" $aspect $aspect_target [expr {100 * $aspect_tolerance}]]
}

item outline_notch {
  lassign $die_box x1 y1 x2 y2
  lassign $notch_box nx1 ny1 nx2 ny2
  set notch_pct [expr {100.0 * ($nx2 - $nx1) * ($ny2 - $ny1) / (double($x2 - $x1) * ($y2 - $y1))}]
  verdict [expr {$notch_corner eq "north-west" && abs($notch_pct - $notch_target_pct) <= $notch_tolerance_pct}] \
    [format "%s corner, %s x %s um, %.1f%% of the box, target north-west and %.0f +/- %.0f points" \
      $notch_corner [um [expr {$nx2 - $nx1}]] [um [expr {$ny2 - $ny1}]] $notch_pct \
      $notch_target_pct $notch_tolerance_pct]
}

# Utilization

item utilization_target {
  verdict [expr {abs($target_utilization - $utilization_target) < 1e-9}] \
    "settings target_utilization $target_utilization, target $utilization_target"
}

# The outline is fixed from the first routed slice, so a placed figure below the
# target is a warning and only crowding past the ceiling fails.
item utilization {
  set cell_area 0.0
  set placed_macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set placed_macro_area [expr {$placed_macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [polygon_area [$block getCoreAreaPolygon] $dbu]
  set utilization_pct [expr {100.0 * ($cell_area + $placed_macro_area) / $core_area}]
  set target_pct [expr {100.0 * $utilization_target}]
  if {$utilization_pct > $utilization_ceiling_pct} {
    set status FAIL
  } elseif {$utilization_pct < $target_pct} {
    set status WARN
  } else {
    set status PASS
  }
  list $status [format "%.1f%% of the core L (cells with taps %.1f, macros %.1f, core %.1f um2), target %.0f%%, ceiling %.0f%%" \
    $utilization_pct $cell_area $placed_macro_area $core_area $target_pct $utilization_ceiling_pct]
}

# Keep-outs
#
# The flow cuts the rows around each macro rather than giving it a halo, so the
# keep-out is the distance to the nearest row and the nearest standard cell. An
# instance halo, where one is set, stands in for the rows.
item macro_keepout {
  set rows [lmap row [$block getRows] {box_list [$row getBBox]}]
  set cells {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } elseif {[$inst isPlaced]} {
      lappend cells [box_list [$inst getBBox]]
    }
  }
  set worst 1e12
  foreach macro $macros {
    set box [box_list [$macro getBBox]]
    set row_distance 1e12
    foreach row $rows {
      set row_distance [expr {min($row_distance, [clearance $box $row])}]
    }
    set halo [$macro getHalo]
    if {$halo ne "NULL"} {
      set row_distance [expr {max($row_distance, min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]))}]
    }
    set distance $row_distance
    foreach cell $cells {
      set distance [expr {min($distance, [clearance $box $cell])}]
    }
    if {$distance < $worst} {
      set worst $distance
      set worst_macro [$macro getName]
    }
  }
  verdict [expr {[llength $macros] > 0 && $worst >= round($macro_halo * $dbu)}] \
    "[llength $macros] macros, closest row or cell [um $worst] um from $worst_macro, halo $macro_halo um"
}

item eco_room {
  set region [lmap value [eco_region] {expr {round($value * $dbu)}}]
  lassign $region x1 y1 x2 y2
  set region_area [expr {double($x2 - $x1) * ($y2 - $y1)}]
  set region_box [odb::Rect]
  $region_box init $x1 $y1 $x2 $y2
  set inside [expr {$region_area > 0 && [rect_in_polygon $region_box [polygon_points [$block getCoreAreaPolygon]]]}]
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap_area $region [box_list [$row getBBox]]]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      set cell_area [expr {$cell_area + [overlap_area $region [box_list [$inst getBBox]]]}]
    }
  }
  set row_pct [expr {$region_area > 0 ? 100.0 * $row_area / $region_area : 0.0}]
  set density_pct [expr {$region_area > 0 ? 100.0 * $cell_area / $region_area : 100.0}]
  verdict [expr {$inside && $row_pct >= $eco_row_share_pct && $density_pct < $eco_density_limit_pct}] \
    [format "(%s %s) to (%s %s) um, %s the core, rows %.1f%%, cell density %.1f%%, limit %.0f%%" \
      [um $x1] [um $y1] [um $x2] [um $y2] [expr {$inside ? "inside" : "outside"}] \
      $row_pct $density_pct $eco_density_limit_pct]
}

# Pins

set signal_pins [dict create]
set all_pin_boxes {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[box_list $box]]
    }
  }
  lappend all_pin_boxes [$bterm getName] $boxes
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set signal_pins [$bterm getName] $boxes
  }
}

proc pin_side {name} {
  if {[regexp {^(cmd_|cfg_|sts_|scan_)} $name] || $name in {clk rst_n}} {
    return west
  }
  if {[string match res_* $name]} {
    return notch
  }
  return other
}

proc name_sample {names} {
  set sample [join [lrange $names 0 2] ", "]
  return [expr {[llength $names] > 3 ? "$sample ..." : $sample}]
}

item pins_west {
  lassign $die_box x1 y1 x2 y2
  lassign $notch_box nx1 ny1 nx2 ny2
  set count 0
  set misplaced {}
  dict for {name boxes} $signal_pins {
    if {[pin_side $name] ne "west"} continue
    incr count
    set good [expr {[llength $boxes] > 0}]
    foreach box $boxes {
      lassign $box layer bx1 by1 bx2 by2
      if {$bx1 != $x1 || $by1 < $y1 || $by2 > $ny1} {
        set good 0
      }
    }
    if {!$good} {
      lappend misplaced $name
    }
  }
  verdict [expr {$count > 0 && [llength $misplaced] == 0 && $notch_corner eq "north-west"}] \
    "[expr {$count - [llength $misplaced]}] of $count command, configuration, status, scan, clock and reset pins on the west edge below [um $ny1] um[expr {[llength $misplaced] ? ", off: [name_sample $misplaced]" : ""}][expr {$notch_corner ne "north-west" ? ", notch at the $notch_corner" : ""}]"
}

item pins_notch {
  lassign $notch_box nx1 ny1 nx2 ny2
  set count 0
  set misplaced {}
  dict for {name boxes} $signal_pins {
    if {[pin_side $name] ne "notch"} continue
    incr count
    set good [expr {[llength $boxes] > 0}]
    foreach box $boxes {
      lassign $box layer bx1 by1 bx2 by2
      if {$by2 != $ny1 || $bx1 < $nx1 || $bx2 > $nx2} {
        set good 0
      }
    }
    if {!$good} {
      lappend misplaced $name
    }
  }
  verdict [expr {$count > 0 && [llength $misplaced] == 0 && $notch_corner eq "north-west"}] \
    "[expr {$count - [llength $misplaced]}] of $count result pins on the notch's south edge[expr {[llength $misplaced] ? ", off: [name_sample $misplaced]" : ""}][expr {$notch_corner ne "north-west" ? ", notch at the $notch_corner" : ""}]"
}

item pins_elsewhere {
  set others [lsearch -all -inline -not -exact [lmap name [dict keys $signal_pins] {
    expr {[pin_side $name] eq "other" ? $name : ""}}] {}]
  verdict [expr {[llength $others] == 0}] "[llength $others] signal pins outside the two groups[expr {[llength $others] ? ": [name_sample $others]" : ""}]"
}

item pin_clock {
  set boxes [dict get $signal_pins clk]
  if {[llength $boxes] == 0} {
    error "clk is not placed"
  }
  set centre [expr {([lindex $boxes 0 2] + [lindex $boxes 0 4]) / 2.0 / $dbu}]
  verdict [expr {abs($centre - $clock_pin_y) <= $clock_pin_tolerance}] \
    [format "clk at y %.3f um, settings clock_pin_y %.3f um" $centre $clock_pin_y]
}

item pin_layers {
  set layers [dict create]
  set wrong {}
  dict for {name boxes} $signal_pins {
    foreach box $boxes {
      dict incr layers [lindex $box 0]
      if {[lindex $box 0] ni $signal_pin_layers} {
        lappend wrong $name
      }
    }
  }
  verdict [expr {[dict size $layers] > 0 && [llength $wrong] == 0}] \
    "signal pin shapes by layer: $layers[expr {[llength $wrong] ? ", off $signal_pin_layers: [name_sample $wrong]" : ""}]"
}

# Macros

set macro_groups {entry *u_entry_bank* 4 link *u_link_bank* 4 directory *u_directory* 1}

item macro_placement {
  set core [polygon_points [$block getCoreAreaPolygon]]
  set faults {}
  set statuses [dict create]
  set found 0
  foreach {group pattern expected} $macro_groups {
    set members 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
      incr members
      incr found
      dict incr statuses [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        lappend faults "[$inst getName] [$inst getPlacementStatus]"
      }
      if {![rect_in_polygon [$inst getBBox] $core]} {
        lappend faults "[$inst getName] outside the core"
      }
      if {[overlap_area [box_list [$inst getBBox]] $notch_box] > 0} {
        lappend faults "[$inst getName] in the notch"
      }
    }
    if {$members != $expected} {
      lappend faults "$members $group macros, expected $expected"
    }
  }
  set macro_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]
  if {$macro_count != $found} {
    lappend faults "[expr {$macro_count - $found}] macros of no known group"
  }
  verdict [expr {[llength $faults] == 0}] \
    "$macro_count macros ($statuses)[expr {[llength $faults] ? ", [join [lrange $faults 0 2] {, }]" : " inside the core L, none in the notch"}]"
}

# The pin edge is the side of the placed macro that every signal pin touches, taken
# from the LEF pin shapes as transformed by the orientation.
proc pin_edge {inst} {
  lassign [box_list [$inst getBBox]] x1 y1 x2 y2
  set reach {west 0 east 0 south 0 north 0}
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr pins
    lassign [box_list [$iterm getBBox]] px1 py1 px2 py2
    dict set reach west [expr {max([dict get $reach west], $px1 - $x1)}]
    dict set reach east [expr {max([dict get $reach east], $x2 - $px2)}]
    dict set reach south [expr {max([dict get $reach south], $py1 - $y1)}]
    dict set reach north [expr {max([dict get $reach north], $y2 - $py2)}]
  }
  set edges [dict keys [dict filter $reach value 0]]
  return [expr {$pins > 0 && [llength $edges] == 1 ? [lindex $edges 0] : "none"}]
}

item macro_orientation {
  set entries {}
  set faces {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set edge [pin_edge $inst]
    lappend faces "[regsub {\.u_macro$} [$inst getName] {}] [$inst getOrient] $edge"
    if {[string match *u_entry_bank* [$inst getName]]} {
      lappend entries [list $inst [[$inst getBBox] xMin] $edge]
    } elseif {$edge ne "west"} {
      lappend faults "[$inst getName] faces $edge"
    }
  }
  set entries [lsort -integer -index 1 $entries]
  if {[llength $entries] != 4} {
    error "[llength $entries] entry banks"
  }
  lassign $entries west_a west_b east_a east_b
  set channel [expr {[lindex $east_a 1] - [[[lindex $west_a 0] getBBox] xMax]}]
  set columns [expr {[lindex $west_a 1] == [lindex $west_b 1] && [lindex $east_a 1] == [lindex $east_b 1]}]
  foreach entry [list $west_a $west_b] {
    if {[lindex $entry 2] ne "east"} {
      lappend faults "[[lindex $entry 0] getName] in the west column faces [lindex $entry 2]"
    }
  }
  foreach entry [list $east_a $east_b] {
    if {[lindex $entry 2] ne "west"} {
      lappend faults "[[lindex $entry 0] getName] in the east column faces [lindex $entry 2]"
    }
  }
  if {!$columns || $channel < round($read_channel_width * $dbu)} {
    lappend faults "entry banks are not two columns across a [format %.2f $read_channel_width] um channel"
  }
  verdict [expr {[llength $faults] == 0}] \
    "entry columns [um $channel] um apart; [join [lsort $faces] {, }][expr {[llength $faults] ? "; [join $faults {, }]" : ""}]"
}

# Scan chains
#
# Each chain is walked from its scan input through SI and the flop's output. Buffers
# and inverters that repair or hold fixing put on a chain, and the buffers in front
# of the scan_out ports, are walked through.
proc is_flop {master} {
  return [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

proc chain_step {net} {
  set loads {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SI" && [is_flop $master]} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lassign [chain_step [$output getNet]] more more_ports
          lappend loads {*}$more
          lappend ports {*}$more_ports
        }
      }
    }
  }
  return [list $loads $ports]
}

item scan_chains {
  set chain_lengths {}
  set on_chain [dict create]
  set faults {}
  set inputs [llength [lsearch -all -glob [dict keys $signal_pins] {scan_in\[*\]}]]
  set outputs [llength [lsearch -all -glob [dict keys $signal_pins] {scan_out\[*\]}]]
  if {$inputs != $chain_count || $outputs != $chain_count} {
    lappend faults "$inputs scan inputs and $outputs scan outputs"
  }
  for {set chain 0} {$chain < $inputs} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    set net [$bterm getNet]
    set length 0
    while {1} {
      if {$net eq "NULL"} {
        lappend faults "chain $chain open after $length flops"
        break
      }
      lassign [chain_step $net] loads ports
      set exits [lsearch -all -inline -glob $ports {scan_out*}]
      if {[llength $exits] > 0} {
        if {$exits ne [list "scan_out\[$chain\]"] || [llength $loads] > 0} {
          lappend faults "chain $chain reaches $exits after $length flops"
        }
        break
      }
      if {[llength $loads] != 1} {
        lappend faults "chain $chain has [llength $loads] next flops after $length at net [$net getName]"
        break
      }
      set flop [lindex $loads 0]
      if {[dict exists $on_chain [$flop getName]]} {
        lappend faults "chain $chain meets [$flop getName] again"
        break
      }
      dict set on_chain [$flop getName] $chain
      incr length
      set output [$flop findITerm QN]
      if {$output eq "NULL"} {
        set output [$flop findITerm Q]
      }
      set net [$output getNet]
    }
    lappend chain_lengths $length
  }
  verdict [expr {[llength $faults] == 0}] \
    "$inputs chains, lengths [join $chain_lengths {, }][expr {[llength $faults] ? "; [join $faults {; }]" : ", each from scan_in\[i\] to scan_out\[i\]"}]"
}

item scan_coverage {
  set flops 0
  set plain {}
  set missed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} continue
    incr flops
    if {![string match SDF* [$master getName]]} {
      lappend plain [$inst getName]
    } elseif {![dict exists $on_chain [$inst getName]]} {
      lappend missed [$inst getName]
    }
  }
  verdict [expr {$flops > 0 && [llength $plain] == 0 && [llength $missed] == 0}] \
    "[dict size $on_chain] of $flops flops on a chain, [llength $plain] without scan, [llength $missed] scan flops off every chain"
}

item scan_balance {
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set spread_pct [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  verdict [expr {$spread_pct <= $chain_spread_pct}] \
    [format "lengths %d to %d, spread %.2f%%, limit %.0f%%" $shortest $longest $spread_pct $chain_spread_pct]
}

# Scan enable may reach its pins through buffers, but never through an inverter.
item scan_enable {
  set enable_nets [dict create]
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $enable_nets $net]} continue
    dict set enable_nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set flops 0
  set gates 0
  set off {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
      incr flops
    } elseif {[string match ICG* $name]} {
      incr gates
    } else {
      continue
    }
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getNet]]} {
      lappend off [$inst getName]
    }
  }
  verdict [expr {$flops > 0 && [llength $off] == 0}] \
    "SE of $flops scan flops and $gates clock gates checked, [llength $off] off scan_en[expr {[llength $off] ? ": [name_sample $off]" : ""}]"
}

# Routing layers
#
# The flow's own scripts are read for the layer settings, and the database for what
# they left behind: the routing layer range, the pins and the straps.
item routing_layers {
  set settings {}
  set faults {}
  foreach path [lsort [glob -nocomplain $root/flow/hje_slice/*.tcl $root/flow/hje_slice/*.mk]] {
    set handle [open $path]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    foreach line [split $text \n] {
      set line [string trim $line]
      if {[string match #* $line]} continue
      set ranges {}
      if {[regexp {^set_routing_layers\s} $line]} {
        foreach {option kind range} [regexp -all -inline -- {-(signal|clock)\s+(\S+)} $line] {
          lappend ranges $kind $range
        }
        if {[llength $ranges] == 0} {
          lappend faults "[file tail $path]: no layer range in '$line'"
        }
      } elseif {[regexp {MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)} $line -> layer]} {
        lappend ranges MAX_ROUTING_LAYER $layer
      } else {
        continue
      }
      foreach {kind range} $ranges {
        set layer [lindex [split $range -] end]
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $top_level} {
          lappend faults "[file tail $path] routes on $layer"
        }
      }
      lappend settings "[file tail $path] $ranges"
    }
  }
  if {[llength $settings] == 0} {
    lappend faults "no routing layer setting in the flow"
  }
  set signal_level [$block getMaxRoutingLayer]
  set clock_level [$block getMaxLayerForClock]
  foreach level [list $signal_level $clock_level] {
    if {$level < 1 || $level > $top_level} {
      lappend faults "database routing limit at level $level"
    }
  }
  verdict [expr {[llength $faults] == 0}] \
    "settings top layers: [join $settings {, }]; database top signal level $signal_level, clock $clock_level, limit $top_layer[expr {[llength $faults] ? "; [join $faults {; }]" : ""}]"
}

item pin_top_layer {
  set highest 0
  set highest_name none
  set shapes 0
  foreach {name boxes} $all_pin_boxes {
    foreach box $boxes {
      incr shapes
      set level [[$tech findLayer [lindex $box 0]] getRoutingLevel]
      if {$level > $highest} {
        set highest $level
        set highest_name [lindex $box 0]
      }
    }
  }
  verdict [expr {$shapes > 0 && $highest <= $top_level}] "$shapes pin shapes, highest on $highest_name, limit $top_layer"
}

item power_straps {
  set highest 0
  set highest_name none
  set shapes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr shapes
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getRoutingLevel] > $highest} {
          set highest [$layer getRoutingLevel]
          set highest_name [$layer getName]
        }
      }
    }
  }
  verdict [expr {$shapes > 0 && $highest <= $top_level}] "$shapes supply shapes, highest on $highest_name, limit $top_layer"
}

puts [format "floorplan check: %d items, %d failed, %d warned (%s)" $items $failures $warnings $::env(SLICE_DB)]
exit [expr {$failures > 0 ? 1 : 0}]
