# hje_slice ECO: the bucket index's new cones on a copy of the routed slice

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/checks.tcl
source flow/common/extract.tcl
source flow/common/fill.tcl
source flow/hje_slice_eco/directory.tcl

set build_dir $::env(BUILD_DIR)
set start_dir $::env(START_DIR)
read_db $start_dir/final.odb
source flow/hje_slice/settings.tcl
read_repair_corners $slice_macros
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_platform_rc
set_dont_use $dont_use_cells
read_corner_spefs $start_dir/final.spef
set_routing_layers -signal M2-M6 -clock M5-M6

set ::routed_path $build_dir/eco
set ::routed_path_drc $build_dir/final_eco_drc.rpt
set ::eco_route_passes 16
set report_path $build_dir/apply.rpt
set report [open $report_path w]

# Names
#
# The database escapes brackets inside names, and a register keeps Yosys's cell
# type after its name, which the ECO netlist may give another way.
proc plain_name {name} {
  return [regsub {\$_\w+_$} [string map {\\ ""} $name] ""]
}

set registers [dict create]
set cells_by_name [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    dict set registers [plain_name [$inst getName]] $inst
  } elseif {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
    dict set cells_by_name [plain_name [$inst getName]] $inst
  }
}

proc find_register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the database"
  }
  return [dict get $::registers $name]
}

proc find_cell {name} {
  if {![dict exists $::cells_by_name $name]} {
    error "eco: no macro or clock gate $name in the database"
  }
  return [dict get $::cells_by_name $name]
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Slack before
puts $report [format "directory_address_slack_before_ps %.1f" [directory_slack slow]]
lassign [worst_slacks] setup_before hold_before
puts $report [format "setup_before_ps %.1f" [expr {$setup_before * 1e12}]]
puts $report [format "hold_before_ps %.1f" [expr {$hold_before * 1e12}]]

# Cones
#
# cones.py lists the changed endpoints, the cells of the new cones and the
# registers, ports and macro pins that feed them.
set endpoints {}
set new_cells {}
set cell_pins {}
set sources [dict create]
set clock_peers [dict create]
set handle [open $build_dir/cones/cones.txt]
foreach line [split [read $handle] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    endpoint { lappend endpoints [lrange $fields 1 end] }
    cell { lappend new_cells [lrange $fields 1 2] }
    pin { lappend cell_pins [lrange $fields 1 3] }
    source { dict set sources [lindex $fields 1] [lrange $fields 2 end] }
    clockpeers { dict set clock_peers [lindex $fields 1] [lrange $fields 2 end] }
    "" {}
    default { error "eco: unread line in cones.txt: $line" }
  }
}
close $handle
set new_registers [dict keys $clock_peers]

# Fill
#
# Every fill cell goes before the edits and the gaps are filled again after the
# route. filler_placement names a cell by its row and site, so each gap that the
# ECO leaves alone gets its old cells under their old names.
set fill_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    dict set fill_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [dict size $fill_before] fill cells lifted"
set before [cell_snapshot]

global_route -start_incremental

# Old cones
#
# A cell goes when every load of its output is a changed endpoint or another cell
# that goes, so hold and repair buffers in front of an endpoint go with it.
set endpoint_iterms {}
foreach endpoint $endpoints {
  lassign $endpoint net kind name pin
  if {$kind eq "register"} {
    if {$name ni [lmap register $new_registers {plain_name $register}]} {
      lappend endpoint_iterms [find_iterm [find_register $name] $pin]
    }
  } elseif {$kind eq "macro"} {
    lappend endpoint_iterms [find_iterm [find_cell $name] $pin]
  } else {
    error "eco: a changed output port ($name) is not handled"
  }
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|DLL|DHL|TAP)} [$master getName]]}]
}

set candidates [dict create]
set stack {}
foreach iterm $endpoint_iterms {
  lappend stack [$iterm getNet]
}
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_logic $inst] || [dict exists $candidates [$inst getName]]} continue
    dict set candidates [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend stack [$input getNet]
      }
    }
  }
}

set endpoint_keys [lmap iterm $endpoint_iterms {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $candidates {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      set kept [expr {[llength [$net getBTerms]] > 0}]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_name [[$load getInst] getName]
        if {![dict exists $candidates $load_name]
            && [list $load_name [[$load getMTerm] getName]] ni $endpoint_keys} {
          set kept 1
        }
      }
      if {$kept} {
        dict unset candidates $name
        set changed 1
        break
      }
    }
  }
}

set removed_nets [dict create]
set endpoint_nets {}
foreach iterm $endpoint_iterms {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set removed_nets [$net getName] 1
    lappend endpoint_nets [$net getName]
  }
  $iterm disconnect
}
set removed_cells [lsort [dict keys $candidates]]
dict for {name inst} $candidates {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set removed_nets [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
foreach name [dict keys $removed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed_cells] cells of the old cones removed"

# New cones
#
# Gates take the ECO netlist's master under the prefix eco, registers keep their
# names and become scan flops like the rest.
set nets [dict create]
proc eco_net {key} {
  global nets sources block
  if {[dict exists $nets $key]} {
    return [dict get $nets $key]
  }
  if {[dict exists $sources $key]} {
    lassign [dict get $sources $key] kind name pin
    switch -- $kind {
      register { set iterm [find_iterm [find_register $name] $pin] }
      macro - clockgate { set iterm [find_iterm [find_cell $name] $pin] }
      port {
        set port [$block findBTerm $name]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
          error "eco: no net on port $name"
        }
        dict set nets $key [$port getNet]
        return [$port getNet]
      }
      default { error "eco: source $kind of $key is not handled" }
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${key}_source]
      $iterm connect $net
    }
  } else {
    if {[$block findNet $key] ne "NULL"} {
      error "eco: net $key exists already"
    }
    set net [odb::dbNet_create $block $key]
  }
  dict set nets $key $net
  return $net
}

set added {}
set instances [dict create]
foreach cell $new_cells {
  lassign $cell name master_name
  if {$name in $new_registers} {
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(SL|L|R)$} $master_name -> drive vt]} {
      error "eco: register $name is a $master_name"
    }
    set master_name SDFH${drive}_ASAP7_75t_$vt
    set inst_name $name
  } else {
    set inst_name eco$name
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $inst_name] ne "NULL"} {
    error "eco: cannot add $inst_name ($master_name)"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  dict set instances $name $inst
  lappend added $inst
}

foreach connection $cell_pins {
  lassign $connection name pin key
  if {$name in $new_registers && $pin eq "CLK"} continue
  [find_iterm [dict get $instances $name] $pin] connect [eco_net $key]
}
foreach endpoint $endpoints {
  lassign $endpoint key kind name pin
  if {$kind eq "register" && $name in [lmap register $new_registers {plain_name $register}]} continue
  [find_iterm [expr {$kind eq "register" ? [find_register $name] : [find_cell $name]}] $pin] connect [eco_net $key]
}

# Placement
#
# The new cells start where their nets pull them, inside the ECO room beside the
# directory's address pins, and legalize there with every other cell locked.
lassign [eco_region] room_x1 room_y1 room_x2 room_y2
set room [lmap value [list $room_x1 $room_y1 $room_x2 $room_y2] {expr {round($value * $dbu)}}]
puts [format "eco: room %.2f %.2f %.2f %.2f um" $room_x1 $room_y1 $room_x2 $room_y2]

proc clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}

set positions [dict create]
foreach inst $added {
  dict set positions [$inst getName] [list [expr {([lindex $room 0] + [lindex $room 2]) / 2}] \
    [expr {([lindex $room 1] + [lindex $room 3]) / 2}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $positions [$other_inst getName]]} {
          lassign [dict get $positions [$other_inst getName]] x y
        } else {
          lassign [$other getAvgXY] found x y
          if {!$found} continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set positions [$inst getName] [list \
        [clamp [expr {$sum_x / $count}] [lindex $room 0] [lindex $room 2]] \
        [clamp [expr {$sum_y / $count}] [lindex $room 1] [lindex $room 3]]]
    }
  }
}

# Scan
#
# The new registers join the chain after the nearest register on the core clock,
# and take its clock leaf and scan enable. The register after it then shifts from
# the last new one.
set room_x [expr {([lindex $room 0] + [lindex $room 2]) / 2}]
set room_y [expr {([lindex $room 1] + [lindex $room 3]) / 2}]
proc chain_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set hops 0} {$hops < 20} {incr hops} {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend next [[$load findITerm Y] getNet]
      }
    }
    set net ""
    foreach candidate $next {
      foreach iterm [$candidate getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SI"
            || [string match BUF* [[[$iterm getInst] getMaster] getName]])} {
          set net $candidate
        }
      }
    }
    if {$net eq ""} {
      return NULL
    }
  }
  return NULL
}

set peer ""
set peer_distance 1e18
foreach name [dict get $clock_peers [lindex $new_registers 0]] {
  set inst [find_register [plain_name $name]]
  if {![string match SDF* [[$inst getMaster] getName]] || [chain_successor $inst] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $room_x) + abs($y - $room_y)}]
  if {$distance < $peer_distance} {
    set peer $inst
    set peer_distance $distance
  }
}
if {$peer eq ""} {
  error "eco: no scan register on the core clock to follow"
}
set clock_net [[$peer findITerm CLK] getNet]
set scan_enable [[$peer findITerm SE] getNet]
set successor [chain_successor $peer]
set shift_net [$successor getNet]
$successor disconnect
foreach name $new_registers {
  if {[dict get $clock_peers $name] ne [dict get $clock_peers [lindex $new_registers 0]]} {
    error "eco: new register $name is on another clock"
  }
  set inst [dict get $instances $name]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $shift_net
  set shift_net [[$inst findITerm QN] getNet]
}
$successor connect $shift_net
puts $report "scan_inserted_after [$peer getName]"
puts $report "scan_inserted_before [[$successor getInst] getName]"

foreach inst $added {
  lassign [dict get $positions [$inst getName]] x y
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# An endpoint's old net that keeps other loads has lost a branch, so it counts as
# touched too.
proc eco_touched_nets {} {
  set nets [touched_nets $::before]
  foreach name $::endpoint_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc legalize_new {locked} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set old_cells [unchanged_cells $before]
legalize_new $old_cells

# Parasitics
#
# Placement estimates go under the SPEF once the edits are in (estimate_changed_nets
# in extract.tcl). A net that the edits gave new pins keeps its SPEF otherwise,
# which leaves the new pins out, so each touched net is estimated once more.
proc estimate_touched_nets {} {
  estimate_changed_nets
  set estimated 0
  foreach net [eco_touched_nets] {
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net ne ""} {
      est::estimate_parasitic_net $sta_net
      incr estimated
    }
  }
  puts "eco: $estimated touched nets estimated again"
}
estimate_touched_nets

# New loads on old drivers
#
# A pre-ECO cell that now drives new gates as well drives its old paths more
# slowly. In release run 5 two new gates on the QN of u_build.write_phase (an
# SDFHx1) took its net from 4.2 to 10.8 fF, and its path to a context's clock gate
# lost 47 ps (+86.1 to +39.1). In run slice-eco-2 new gates in the ECO room hung on
# far SDFHx1 outputs (u_build.key[12], u_program.cfg_slot[4]) read 295 to 301 ps of
# slew against 320. Where such a driver's setup slack is now under the slice's
# worst before the ECO, or a new load lies more than 30 um from it, its new loads go
# behind a buffer beside it, so its old paths see one buffer input in their place.
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no timing pin for $name"
  }
  return $pin
}

set far_load 30.0
set isolated 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [lsearch -exact $added [$iterm getInst]] >= 0} {
      lappend new_loads $iterm
    }
  }
  if {$driver eq "" || ![llength $new_loads] || [lsearch -exact $added [$driver getInst]] >= 0} continue
  lassign [$driver getAvgXY] found x y
  set farthest 0.0
  foreach load $new_loads {
    lassign [$load getAvgXY] found load_x load_y
    set farthest [expr {max($farthest, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
  }
  set driver_pin [sta_pin $driver]
  if {[get_property $driver_pin slack_max] >= $setup_before * 1e12 && $farthest <= $far_load} continue
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R \
    -load_pins [lmap iterm $new_loads {sta_pin $iterm}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_isolate_$isolated -net_name eco_isolate_net_$isolated
  lappend added [$block findInst eco_isolate_$isolated]
  incr isolated
}
puts $report "new_load_buffers $isolated"
puts "eco: $isolated old drivers get their new loads behind a buffer"
if {$isolated > 0} {
  legalize_new $old_cells
  estimate_touched_nets
}

# Repair
#
# Only the new cells and the nets that the edits touched may change, so every
# other cell and net is held for the repairs.
set touched [dict create]
foreach net [eco_touched_nets] {
  dict set touched [$net getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
# The cells behind the endpoints stay free, since hold repair cannot buffer a pin of
# a held cell.
set free_cells [lmap iterm [concat $endpoint_iterms [list $successor]] {[$iterm getInst] getName}]
set held_cells {}
foreach inst $old_cells {
  if {[$inst getName] ni $free_cells} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}

# The slice's own margins, as at its global route. Where that repair stops on a
# net whose loads are held (RSZ-3006 on the first try of run slice-eco-2), the
# repair without margins runs instead, and the final stage judges the slew.
if {[catch {repair_design -slew_margin 20 -cap_margin 10} message]} {
  puts "eco: repair with margins stopped ($message), repaired without them"
  puts $report "repair_design_margins failed"
  repair_design
}
repair_timing -setup -setup_margin 5 -skip_last_gasp

# Hold
#
# repair_timing -hold stops (RSZ-3009) where a touched net's short path ends at a
# held cell, so hold is mended here. Each pass takes every free endpoint whose hold
# is short of 10 ps and puts a buffer in front of the free pin on its shortest path
# that has the most setup slack, if that is 50 ps or more. The directory address
# mixes the short path from the clear counter with the fold's long one, and a
# buffer at the macro pin would delay both.
proc free_pin {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  return [expr {$db_pin ne "NULL" && [$db_pin isInputSignal] && [$db_pin getNet] ne "NULL"
    && ![[$db_pin getNet] isDoNotTouch] && ![[$db_pin getInst] isDoNotTouch]}]
}

proc setup_slack_through {pin} {
  set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}

estimate_light_for_hold
set mended 0
for {set pass 0} {$pass < 8} {incr pass} {
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max 10 -group_path_count 5000 -endpoint_path_count 1] {
    lappend short [list [get_property $path endpoint] [get_property $path slack] \
      [lmap point [get_property $path points] {get_property $point pin}]]
  }
  set chosen [dict create]
  foreach item $short {
    lassign $item endpoint hold pins
    if {![free_pin $endpoint]} continue
    set best ""
    set best_slack -1e6
    foreach pin $pins {
      if {![free_pin $pin]} continue
      set slack [setup_slack_through $pin]
      if {$slack > $best_slack} {
        set best $pin
        set best_slack $slack
      }
    }
    if {$best_slack < 50} {
      puts [format "eco: %s keeps hold %.1f ps, setup at most %.1f ps" [get_full_name $endpoint] $hold $best_slack]
      continue
    }
    dict set chosen $best 1
  }
  if {[dict size $chosen] == 0} break
  foreach pin [dict keys $chosen] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
    incr mended
  }
}
puts "eco: $mended hold buffers"

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

legalize_new [unchanged_cells $before]

# Route
#
# The touched nets lose their wires and are routed again, with every cell held
# where it stands (see eco_round in extract.tcl).
set reroute [rerouted_nets [eco_touched_nets]]
puts "eco: [llength $reroute] nets rerouted"
foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
foreach inst $held {
  $inst setPlacementStatus PLACED
}

if {[catch {detailed_route -output_drc $::routed_path_drc -droute_end_iter $::eco_route_passes -verbose 1} message]} {
  puts "eco: the route failed: $message"
  close [open $build_dir/final_eco_failed w]
  exit
}

# The routed database is kept before fill, so a failed fill costs no route.
write_db $build_dir/eco_unfilled.odb

filler_placement $fill_cells
global_connect
set fill_kept 0
set fill_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ni $fill_cells} continue
  if {[dict exists $fill_before $name]
      && [dict get $fill_before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    incr fill_kept
  } else {
    incr fill_added
  }
}
set fill_removed [expr {[dict size $fill_before] - $fill_kept}]
puts "eco: $fill_kept fill cells as before, $fill_removed removed, $fill_added added"

# Counts
set added_cells {}
set moved_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fill_cells} continue
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added_cells $name
    continue
  }
  lassign [lindex [dict get $before $name] 0] x y old_master
  if {$old_master ne [$master getName]} {
    lappend resized_cells $name
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved_cells $name
  }
}
puts $report "standard_cells_before [dict size $before]"
puts $report "cells_added [llength $added_cells]"
puts $report "cells_removed [llength $removed_cells]"
puts $report "cells_resized [llength $resized_cells]"
puts $report "cells_moved [llength $moved_cells]"
puts $report "fill_removed $fill_removed"
puts $report "fill_added $fill_added"
puts $report "hold_buffers $mended"
foreach name $removed_cells {
  puts $report "removed $name"
}
foreach name $moved_cells {
  puts $report "moved $name"
}
foreach name $resized_cells {
  puts $report "resized $name"
}
close $report

check_placement -verbose
write_routed_views
