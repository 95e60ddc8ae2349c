# Copy of the placed hje_slice with one planted fault (SLICE_DB, FAULT, FAULT_DB)

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {SLICE_DB FAULT FAULT_DB} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set fault $::env(FAULT)

read_db $::env(SLICE_DB)
source $root/flow/hje_slice/settings.tcl
set tech [ord::get_db_tech]

proc find_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc set_die {points} {
  set vector [odb::Points]
  foreach {x y} $points {
    set point [odb::Point]
    $point setX $x
    $point setY $y
    $vector push $point
  }
  set polygon [odb::Polygon]
  $polygon setPoints $vector
  [ord::get_db_block] setDieArea $polygon
}

proc die_points {} {
  set vector [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set points {}
  for {set i 0} {$i < [$vector size]} {incr i} {
    lappend points [[$vector get $i] getX] [[$vector get $i] getY]
  }
  return $points
}

proc move_pin {name layer x1 y1 x2 y2} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}

proc output_net {flop} {
  return [[$flop findITerm QN] getNet]
}

# Flops of one chain in order, walked through direct SI connections
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $flops
    }
    lappend flops $next
    set net [output_net $next]
  }
}

set die [$block getDieArea]
set die_east [$die xMax]

switch $fault {
  notch_east {
    # The die mirrored about its vertical centre line puts the notch at the north-east.
    set_die [concat {*}[lmap {x y} [die_points] {list [expr {$die_east - $x}] $y}]]
  }
  die_widened {
    set_die [concat {*}[lmap {x y} [die_points] {list [expr {$x == $die_east ? round($x * 1.1) : $x}] $y}]]
  }
  cells_added {
    # About 4,200 um2 of decaps, enough to take the core past 60%.
    set decap [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]
    for {set i 0} {$i < 13000} {incr i} {
      odb::dbInst_create $block $decap fault_decap_$i
    }
  }
  halo_cell {
    set directory [[find_inst *u_directory*] getBBox]
    foreach inst [$block getInsts] {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set cell $inst
        break
      }
    }
    $cell setLocation [expr {[$directory xMin] - $dbu - [[$cell getMaster] getWidth]}] [expr {[$directory yMin] + 10 * $dbu}]
    puts "fault: [$cell getName] 1 um west of the directory"
  }
  eco_room_full {
    # Cells are packed into the room row by row until they cover 60% of it.
    lassign [lmap value [eco_region] {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set needed [expr {0.6 * ($x2 - $x1) * ($y2 - $y1)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set x $x1
    set y $y1
    set moved 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
      if {$x + [$master getWidth] > $x2} {
        set x $x1
        incr y $row_height
      }
      if {$y + $row_height > $y2 || $moved >= $needed} break
      $inst setLocation $x $y
      set x [expr {$x + [$master getWidth]}]
      set moved [expr {$moved + double([$master getWidth]) * [$master getHeight]}]
    }
    puts [format "fault: %.1f um2 of cells moved into the ECO room" [expr {$moved / $dbu / $dbu}]]
  }
  result_pin_east {
    move_pin res_data\[0\] M4 [expr {$die_east - round($pin_length * $dbu)}] [expr {50 * $dbu}] \
      $die_east [expr {50 * $dbu + 24}]
  }
  pin_layer {
    set box [lindex [[lindex [[$block findBTerm cmd_valid] getBPins] 0] getBoxes] 0]
    move_pin cmd_valid M3 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  macro_rotated {
    # R180 keeps the footprint but turns the bank's pins away from the read channel.
    set bank [find_inst *u_entry_bank2*]
    set box [$bank getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $bank setPlacementStatus PLACED
    $bank setOrient R180
    $bank setLocation $x $y
    $bank setPlacementStatus FIRM
  }
  macro_in_notch {
    set bank [find_inst *u_link_bank0*]
    $bank setPlacementStatus PLACED
    $bank setLocation [expr {20 * $dbu}] [expr {160 * $dbu}]
    $bank setPlacementStatus FIRM
  }
  chain_broken {
    set first [lindex [[[$block findBTerm scan_in\[1\]] getNet] getITerms] 0]
    set next_net [[[$first getInst] findITerm QN] getNet]
    foreach iterm [$next_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect [odb::dbNet_create $block fault_scan_cut]
        puts "fault: [[$iterm getInst] getName]/SI cut from the chain"
      }
    }
  }
  chain_unbalanced {
    # The last 20 flops of chain 0 move to the end of chain 1, which stays whole.
    set first [chain_flops 0]
    set second [chain_flops 1]
    set moved [lindex $first end-19]
    set out_first [$block findBTerm scan_out\[0\]]
    set out_second [$block findBTerm scan_out\[1\]]
    $out_first disconnect
    $out_first connect [output_net [lindex $first end-20]]
    [$moved findITerm SI] disconnect
    [$moved findITerm SI] connect [output_net [lindex $second end]]
    $out_second disconnect
    $out_second connect [output_net [lindex $first end]]
  }
  scan_enable_open {
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        $enable disconnect
        $enable connect [odb::dbNet_create $block fault_scan_enable]
        puts "fault: [$inst getName]/SE off scan_en"
        break
      }
    }
  }
  strap_m7 {
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer M7] [expr {100 * $dbu}] [$die yMin] \
      [expr {100 * $dbu + 288}] [$die yMax] STRIPE
  }
  routing_m7 {
    $block setMaxRoutingLayer [[$tech findLayer M7] getRoutingLevel]
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(FAULT_DB)
puts "fault: $fault written to $::env(FAULT_DB)"
