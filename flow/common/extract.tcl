# Extraction of a routed database, read back at each corner

proc extract_corners {spef {corners {slow fast}}} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc worst_slacks {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

# Location and master of every standard cell, to find what an ECO touched
proc cell_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set snapshot [$inst getName] [list [list {*}[$inst getLocation] [[$inst getMaster] getName]] $nets]
  }
  return $snapshot
}

# Placed standard cells with the location and master of the snapshot
proc unchanged_cells {snapshot} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $snapshot $name]} continue
    if {[lindex [dict get $snapshot $name] 0] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Signal nets of cells that are new, moved or resized since the snapshot
proc touched_nets {snapshot} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  # nets of removed cells
  dict for {name record} $snapshot {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} continue
    foreach net_name [lindex $record 1] {
      set net [[ord::get_db_block] findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net_name $net
      }
    }
  }
  return [dict values $nets]
}

# Options of the round's incremental global route; a level may add its own.
set ::eco_global_route_args {}
set ::eco_repair_design_args {}

# One round of repair on the routed database, in a session that read the database
# as written before extraction and the extracted SPEF: the edits, then the touched
# nets again. A top wraps placement in its own command (legalize), which takes a
# script.
proc eco_round {fill_cells setup_margin hold_margin {legalize eval} {padding 1}} {
  remove_fillers
  set before [cell_snapshot]
  global_route -start_incremental
  estimate_changed_nets
  repair_design {*}$::eco_repair_design_args
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  estimate_light_for_hold
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  mend_hold_endpoints

  # Only new and resized cells may move, by default a site away from their
  # neighbours. The router stopped on a flop's pin without access (DRT-1231) when a
  # new buffer abutted it.
  set locked [unchanged_cells $before]
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -global -left $padding -right $padding
  $legalize detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets [rerouted_nets [touched_nets $before]]
  puts "eco: [llength $nets] nets rerouted"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # Ending the incremental route legalizes every cell once more, reading a block by
  # its bounding box: 130 cells in the top's notches found no site (DPL-0036, run
  # top-routed-3). With the slices as cover cells, the route itself then overflowed
  # (GRT-0232). Every cell, legal by now, is held where it stands instead.
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -end_incremental -congestion_report_file $::routed_path.eco_congestion.rpt \
    {*}$::eco_global_route_args
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  # The router takes no region. On a routed database its passes 0 to 2 keep every
  # wired net and route the rest, but pass 0 still visits every tile of the die, so
  # it took 18 to 27 minutes in runs top-routed-6 to 8 for 294 to 803 nets, as long
  # as the full route's pass 0.
  detailed_route -output_drc $::routed_path_drc -droute_end_iter $::eco_route_passes -verbose 1
  $legalize [list filler_placement $fill_cells]
  global_connect
  write_routed_views
}

# Hold repair can stop with a few endpoints still missing (RSZ-0064): it left one
# FIFO write data pin at -1.4 ps on the extracted top of run top-routed-2. Each
# such endpoint gets a buffer beside its pin.
proc mend_hold_endpoints {} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  # The command crashes without names of our own.
  set index 0
  foreach pin $pins {
    while {[[ord::get_db_block] findInst hold_mend_$index] ne "NULL"} {
      incr index
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_mend_$index -net_name hold_mend_net_$index
  }
  puts "eco: [llength $pins] hold endpoints given a buffer"
}

# Violations that the router left in the database that a final pass reads
proc final_route_violations {build pass} {
  set report $build/final_eco_drc.rpt
  if {$pass eq "first" || [file exists $build/final_eco_failed]} {
    set report $build/detail_route_drc.rpt
  }
  set violations [router_violations $report]
  set rule_spacing [rule_spacing_markers $report]
  puts "final: $violations router violations in $report, $rule_spacing of them spacing to a supply held to a non-default rule"
  return [expr {$violations - $rule_spacing}]
}

# Spacing markers between a supply and a net with a non-default rule. The router
# holds such a net to the rule's double spacing, but sign-off's routing check holds
# it to the LEF's, and passed the three such markers that run top-drivers-1 left
# between clock roots and supply vias, which two more rounds did not clear. They
# call no round.
proc rule_spacing_markers {report} {
  set block [ord::get_db_block]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count 0
  foreach marker [lrange [split [regsub -all -line {^\s*violation type:} $text "\x01&"] "\x01"] 1 end] {
    if {![regexp {violation type:\s*Metal Spacing} $marker]} continue
    if {![regexp -line {^\s*srcs:(.*)$} $marker -> sources]} continue
    set supply 0
    set ruled 0
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      if {[$net isSpecial]} {
        set supply 1
      } elseif {[$net getNonDefaultRule] ne "NULL"} {
        set ruled 1
      }
    }
    incr count [expr {$supply && $ruled}]
  }
  return $count
}

# FINAL_ECO=0 writes the views from the routed database as it stands, where a
# round cannot be afforded, and the report says that it was skipped.
proc eco_allowed {} {
  return [expr {![info exists ::env(FINAL_ECO)] || $::env(FINAL_ECO) ne "0"}]
}

# Violations that the router left, from its report
proc router_violations {report} {
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Nets whose wires a round destroys: the touched ones, those with a wire cut on a
# pin (pin_cut_nets), those in the full route's markers (or, in a session after one
# that left markers, in that session's: ECO_MARKERS), and those that a retry names
# in ECO_REROUTE (eco_attempts.sh), one pin a line, or all for every signal net.
proc rerouted_nets {touched} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net $touched {
    dict set nets [$net getName] $net
  }
  set reroute [expr {[info exists ::env(ECO_REROUTE)] ? [string trim $::env(ECO_REROUTE)] : ""}]
  if {$reroute eq "all"} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
    puts "eco: every signal net rerouted"
    return [dict values $nets]
  }
  foreach net [pin_cut_nets] {
    dict set nets [$net getName] $net
  }
  set marker_report [expr {[info exists ::env(ECO_MARKERS)] && $::env(ECO_MARKERS) ne ""
    ? $::env(ECO_MARKERS) : [expr {[info exists ::eco_marker_report] ? $::eco_marker_report : ""}]}]
  if {$marker_report ne ""} {
    foreach net [marker_nets $marker_report] {
      dict set nets [$net getName] $net
    }
  }
  foreach pin [split $reroute "\n"] {
    set pin [string trim $pin]
    if {$pin eq ""} continue
    set net [pin_net $pin]
    if {$net eq "NULL"} {
      puts "eco: no net on $pin"
      continue
    }
    puts "eco: [$net getName] rerouted for $pin"
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

# Signal nets whose wire the router cut at a gcell line on one of their own pins.
# The router cuts a wire where it crosses the edge of a worker's tile, and on a
# routed database its first pass covers the whole die in tiles of 7 by 7 gcells. A
# tile takes in every pin that a cut end touches, and stops (DRT-1231) when all
# access points of that pin lie in the next tile. Run top-routed-5's route cut
# net2666's M2 wire at x = 171.570 um, 17 nm inside the SE bar of
# u_fifo3.next_q[47], whose first access point is at 171.585 um, and every round
# from that database stopped there. A wire that only ends on a gcell line, as at
# slice and FIFO pins whose access point lies on the line, is not cut. A net
# without a wire enters pass 0 by its guides instead. Note that the router may cut
# the new wire at the same place (net2666 in run top-routed-8), where a later pass
# with markers in that tile can stop again.
proc pin_cut_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || [llength [$grid getGridX]] == 0} {
    error "eco: the block has no gcell grid"
  }
  set lines_x [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y [dict create]
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }

  set nets {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue

    # wire points on gcell lines, with the extension of each path end there
    set points [dict create]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension default
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
      } else {
        continue
      }
      if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
        dict lappend points [list [[$decoder getLayer] getName] $x $y] $extension
      }
    }
    if {[dict size $points] == 0} continue

    # a cut: two paths meet there, one of them truncated
    set pins [pin_shapes $net]
    dict for {point extensions} $points {
      if {[llength $extensions] < 2 || 0 ni $extensions} continue
      lassign $point layer x y
      set on_pin 0
      foreach {pin_layer x1 y1 x2 y2} $pins {
        if {$pin_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set on_pin 1
          break
        }
      }
      if {$on_pin} {
        lappend nets $net
        puts "eco: [$net getName] cut on a pin at $layer ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
        break
      }
    }
  }
  puts "eco: [llength $nets] nets with a wire cut on a pin rerouted"
  return $nets
}

# Pin shapes of a net, as a flat list of layer name and corners
proc pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      lappend shapes [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

# Signal nets in the markers that the full route left (::eco_marker_report), which
# a round routes again with the touched ones. Run top-routed-5's one marker, M3
# spacing between a supply via stack and net7058, was left by the full route and
# stood through the round, which had not touched that net. The final pass may have
# renamed a net since (rename_bracketed_names, rename_clashing_nets).
proc marker_nets {report} {
  set block [ord::get_db_block]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets [dict create]
  foreach line [regexp -all -line -inline {^\s*srcs:.*$} $text] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net NULL
      foreach candidate [list $name ${name}_net [regsub -all {\[([0-9]+)\]} $name {_\1}]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} break
      }
      if {$net eq "NULL"} {
        puts "eco: marker net $name is not in the database"
        continue
      }
      # A clock net's wire goes too: a round of run top-drivers-1 left a spacing
      # marker between VSS and a clock net, which a retry of signal nets alone kept.
      if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
      dict set nets [$net getName] $net
    }
  }
  puts "eco: [dict size $nets] signal and clock nets in the markers of $report rerouted"
  return [dict values $nets]
}

# Net on a pin as the router names it, instance/terminal or PIN/port
proc pin_net {pin} {
  set block [ord::get_db_block]
  set owner [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set terminal [string range $pin [expr {[string last / $pin] + 1}] end]
  if {$owner eq "PIN"} {
    set port [$block findBTerm $terminal]
    return [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  }
  set inst [$block findInst $owner]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm $terminal]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
    return NULL
  }
  return [$iterm getNet]
}

# The ECO session reads the SPEF of the extraction that asked for it.
proc read_corner_spefs {spef {corners {slow fast}}} {
  set ::eco_spef [list $spef $corners]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Once the round's incremental route has started, placement estimates go under
# the SPEF: they make placement the resizer's source of parasitics, so that each
# net that a repair changes is estimated again, and the SPEF, read once more, holds
# every other net. On SPEF alone a changed net keeps its extracted parasitics. On
# run top-routed-5's first extraction, repair_design split the 110 um net from
# u_north_pipe0.out_data[51]'s QN to a far gate and spill_q[162]'s scan input with
# a buffer; the QN net then still read 22.2 fF and that scan input +30.9 ps of hold
# at FF, where the estimate reads 3.0 fF and -3.7 ps. The round's hold repair
# passed it by, and the extraction after the round read -7.1 ps there. Estimated
# before the incremental route starts, repair_design stops (EST-0104); estimated
# from the global route, it finds no route to some pins (RSZ-0074).
#
# Both readings of each signal net's wire capacitance are kept, at the last
# corner (the fast one): their ratio, extracted over estimated, gives the scale
# for hold repair (estimate_light_for_hold).
proc estimate_changed_nets {} {
  lassign $::eco_spef spef corners
  set scene [sta::find_scene [lindex $corners end]]
  set nets [eco_signal_nets]
  estimate_parasitics -placement
  set estimated [net_wire_caps $nets $scene]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set extracted [net_wire_caps $nets $scene]
  set ratios {}
  foreach e $estimated x $extracted {
    if {$e > 0 && $x > 0} {
      lappend ratios [expr {$x / $e}]
    }
  }
  if {[llength $ratios] < 100} {
    error "eco: only [llength $ratios] nets with both an estimate and an extraction"
  }
  set ratios [lsort -real $ratios]
  set count [llength $ratios]
  set ::eco_ratio_low [lindex $ratios [expr {$count / 10}]]
  puts [format "eco: extracted over estimated wire capacitance on %d signal nets:\
    %.2f at the tenth percentile, %.2f at the median, %.2f at the ninetieth" $count \
    $::eco_ratio_low [lindex $ratios [expr {$count / 2}]] \
    [lindex $ratios [expr {$count * 9 / 10}]]]
}

# Signal nets with a driver and a load, by name
proc eco_signal_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    lappend names [$net getName]
  }
  return $names
}

# Wire capacitance of each named net at one scene, 0 where STA has no such net
proc net_wire_caps {names scene} {
  set caps {}
  foreach name $names {
    set net [get_nets -quiet $name]
    lappend caps [expr {$net eq "" ? 0 : [$net wire_capacitance $scene max]}]
  }
  return $caps
}

# A net that hold repair changes is estimated again, and a heavy estimate reads
# its data late, which hides a hold miss. In run top-routed-7, hold repair
# buffered another load of the register output net in front of
# u_fifo2.u_bank3's wdata_in[2]; estimated again, that net read 10.0 fF where
# the extraction reads 7.0 fF, the pin read +10.4 ps and got no buffer, and the
# extraction after the round read -1.4 ps. For hold repair the signal wire
# capacitance per micron is therefore scaled to the tenth percentile of the
# ratio above, so that nine nets in ten read no heavier than extracted.
proc estimate_light_for_hold {} {
  set scene [sta::find_scene [lindex [lindex $::eco_spef 1] end]]
  set resistance [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * 1e-6}]]
  set capacitance [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * 1e-6}]]
  set scaled [expr {$capacitance * min(1.0, $::eco_ratio_low)}]
  puts [format "eco: signal wires for hold repair at %.4g per um (was %.4g)" $scaled $capacitance]
  set_wire_rc -signal -resistance $resistance -capacitance $scaled
}

# Names that the flow gave with a plain bracket inside, such as scan_out[0]_buffer,
# come back from the SPEF escaped and no longer match, so the index becomes _0.
proc rename_bracketed_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {![regexp {(^|[^\\])\[[0-9]+\][^\[]} $name]} continue
    $object rename [regsub -all {\[([0-9]+)\]} $name {_\1}]
    incr renamed
  }
  puts "final: $renamed names with inner brackets renamed"
}

# A net that shares its name with an instance breaks the Verilog netlist, which
# keeps both in one name space, so such nets get a suffix.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename "${name}_net"
      incr renamed
    }
  }
  puts "final: $renamed nets renamed apart from instances"
}

# extract_parasitics drops the router's patches from the wires, so the database and
# the DEF are written before it.
proc write_routed_views {} {
  write_db $::routed_path.odb
  write_def $::routed_path.def
}

# Slew headroom
#
# Sign-off must read every data pin at least 10% inside its slew limit, and it read
# up to 3.5% more than the flow on release run 4's top, so the flow keeps 14%. A
# final pass below that calls a round, and after the last round it stops the stage
# before any view is written.
set ::slew_headroom_limit 0.14

proc slew_headroom {} {
  set headroom [sta::max_slew_check_slack_limit]
  puts [format "final: worst slew slack %.1f%% of its limit (at least %.0f%%)" \
    [expr {$headroom * 100}] [expr {$::slew_headroom_limit * 100}]]
  report_check_types -max_slew -verbose
  return $headroom
}

proc require_slew_headroom {headroom} {
  if {$headroom >= $::slew_headroom_limit} {
    return
  }
  error [format "final: the worst slew is %.1f%% inside its limit, under the %.0f%% that sign-off needs; no views written" \
    [expr {$headroom * 100}] [expr {$::slew_headroom_limit * 100}]]
}
