# Flat timing of the chip at one corner and mode, run by sta from scripts/flat.mk

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set sdc_file $::env(FLAT_SDC)
set slice_outputs $::env(SLICE_SIGNOFF)
set top_outputs $::env(TOP_SIGNOFF)
set out $::env(FLAT_OUT)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set root [pwd]
set failures 0
set items 0
set started [clock seconds]

sta::set_thread_count $::env(THREADS)
file mkdir $out
set report [open $out/$mode.$corner.rpt w]

# results

proc line {status name figure} {
  global report items failures
  set text [format "%-4s %-28s %s" $status $name $figure]
  puts $text
  puts $report $text
  flush $report
  if {$status in {PASS FAIL}} {
    incr items
  }
  if {$status eq "FAIL"} {
    incr failures
  }
}

proc finish {} {
  global mode corner items failures started report
  set text [format "flat timing %s %s: %d items, %d failed, %d s" $mode $corner $items $failures \
    [expr {[clock seconds] - $started}]]
  puts $text
  puts $report $text
  close $report
  exit [expr {$failures > 0 || $items == 0 ? 1 : 0}]
}

# A step that cannot read or measure stops the session with a failed item.
proc step {name body} {
  if {[catch {uplevel 1 $body} message]} {
    line FAIL $name "not measured: [lindex [split $message \n] 0]"
    finish
  }
}

proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

proc full_name {object} {
  return [get_full_name $object]
}

# inputs

set top_netlist $top_outputs/layout/final.v
set slice_netlist $slice_outputs/layout/final.v
set top_spef $top_outputs/parasitics/$corner.spef
set slice_spef $slice_outputs/parasitics/$corner.spef

step inputs {
  set missing {}
  foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc_file] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    error "missing [join $missing {, }]"
  }
}
line PASS inputs "$top_outputs and $slice_outputs, $corner parasitics, $sdc_file"

# libraries
source scripts/flat/flat_reading.tcl
set kit_corner [dict get {SS SS FF FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set mended_dir $out/liberty.$corner

step libraries {
  read_kit_libraries $kit_corner
}

# netlists

step link {
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_top netlist
}
line PASS link "hje_top with [llength $slices] slices linked to $slice_netlist"

# parasitics
step parasitics {
  read_parasitics
}

# Drivers whose net has no load are left out, since nothing is timed through them.
# A name that cannot be found counts as loaded.
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $connected finish
  return $loads
}

step annotation {
  with_output_to_variable annotation_text { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  set section ""
  foreach text [split $annotation_text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $text -> partial]} {
      set section [expr {$partial eq "" ? "whole" : "partial"}]
    } elseif {$section ne "" && [regexp {^ (\S+)$} $text -> driver] && [load_count $driver] > 0} {
      lappend unannotated $driver
    }
  }
  if {$section eq ""} {
    error "no annotation report"
  }
}
line [expr {[llength $unannotated] <= $unannotated_limit ? "PASS" : "FAIL"}] annotation \
  "[llength $unannotated] driven nets not or partly annotated, limit $unannotated_limit[expr {[llength $unannotated] ? ": [join [lrange $unannotated 0 4] {, }]" : ""}]"

# constraints
#
# Parasitics are read again after the SDC, since the timer keeps the reduced nets of
# any arrival the SDC asked for.
step constraints {
  read_constraints $sdc_file $mode $corner 1
  read_parasitics
}
line PASS constraints "$sdc_file, clocks propagated, slice SRAMs derated 10%"

# The SDC's port budgets count from the mean arrival over every register it sees, which
# flat are the slices' registers and the macros too.
step budget_reference {
  set references {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend references [format "%s %.1f ps" $name [expr {[sta::time_ui_sta [mean_clock_arrival $name]] * 1e12}]]
  }
}
line NOTE budget_reference "port budgets from the mean arrival over all registers: [join $references {, }]"

# Both edges of the clock must reach every register, or its checks on one edge are lost.
proc arrives {pin edge} {
  set time [get_property $pin arrival_max_$edge]
  return [expr {[string is double -strict $time] && abs($time) < 1e20}]
}

step clocks {
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {![arrives $pin rise] || ![arrives $pin fall]} {
      lappend unclocked [full_name $pin]
    }
  }
}
line [expr {[llength $unclocked] ? "FAIL" : "PASS"}] clocks \
  "[llength $unclocked] register clock pins without both clock edges[expr {[llength $unclocked] ? ": [join [lrange $unclocked 0 4] {, }]" : ""}]"

# whole chip
#
# The worst path of each check is named on its line and written in full to the paths
# file, whose first two sections they are.
set path_file $out/$mode.$corner.paths
close [open $path_file w]

proc worst_path {min_max} {
  global path_file
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no path"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  # The path objects do not outlive the report, so the names are taken first.
  set endpoint [get_property $worst endpoint]
  set named "[full_name [get_property $worst startpoint]] to [full_name $endpoint]"
  set file [open $path_file a]
  puts $file "# [expr {$min_max eq "max" ? "setup" : "hold"}]"
  close $file
  report_checks -path_delay $min_max -format full_clock_expanded -fields {cap slew fanout} -digits 1 \
    -to $endpoint >> $path_file
  return $named
}

step slack {
  set setup_worst [sta::worst_slack_cmd max]
  set setup_total [sta::total_negative_slack_cmd max]
  set hold_worst [sta::worst_slack_cmd min]
  set hold_total [sta::total_negative_slack_cmd min]
  set setup_path [worst_path max]
  set hold_path [worst_path min]
}
line [expr {$setup_worst >= 0 ? "PASS" : "FAIL"}] setup "WNS [ps $setup_worst] ps, TNS [ps $setup_total] ps, $setup_path"
line [expr {$hold_worst >= 0 ? "PASS" : "FAIL"}] hold "WNS [ps $hold_worst] ps, TNS [ps $hold_total] ps, $hold_path"

# slice boundaries
#
# A slice's paths are sorted by its pins: spine to slice through its inputs, slice to
# spine through its outputs, and inside from its registers to its registers. The clock
# pin is left out, since no data path passes it.
set crossing_hold_margin 5e-12

proc judge_path {name min_max margin args} {
  global path_file
  step $name {
    set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
      error "no path"
    }
  }
  set end [lindex $ends 0]
  set status [expr {[$end slack] >= $margin ? "PASS" : "FAIL"}]
  line $status $name "[ps [$end slack]] ps, [full_name [get_property $end startpoint]] to [full_name [get_property $end endpoint]]"
  set file [open $path_file a]
  puts $file "# $name"
  close $file
  report_checks -path_delay $min_max -format full_clock_expanded -fields {cap slew fanout} -digits 1 {*}$args >> $path_file
}

# clock crossings
# Paths between clk and clk_reg carry the offset that the pins may have, as
# inter-clock uncertainty in the functional SDC.
foreach {from to} {clk clk_reg clk_reg clk} {
  judge_path crossing_${from}_to_${to}_setup max 0 -from [get_clocks $from] -to [get_clocks $to]
  judge_path crossing_${from}_to_${to}_hold min 0 -from [get_clocks $from] -to [get_clocks $to]
}

set register_cells [all_registers -cells]
set macro_names {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}

foreach slice $slices {
  set inputs {}
  set outputs {}
  set pins [[sta::find_instance $slice] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "input"} {
      if {[$pin port_name] ne "clk"} {
        lappend inputs $pin
      }
    } else {
      lappend outputs $pin
    }
  }
  $pins finish
  set own_registers {}
  foreach cell $register_cells {
    if {[string match $slice/* [full_name $cell]]} {
      lappend own_registers $cell
    }
  }
  set boundaries($slice) [list $inputs $outputs $own_registers]

  foreach {min_max check margin} [list max setup 0 min hold $crossing_hold_margin] {
    judge_path spine_to_$slice.$check $min_max $margin -through $inputs
    judge_path ${slice}_to_spine.$check $min_max $margin -through $outputs
    judge_path inside_$slice.$check $min_max 0 -from $own_registers -to $own_registers
  }

  # The bucket directory's address is the path that the ECO's bucket index lengthens.
  step directory_$slice.setup {
    set directory_pins [get_pins -quiet $slice/u_directory.u_macro/addr_in*]
    if {[llength $directory_pins] != 8} {
      error "[llength $directory_pins] directory address pins, not 8"
    }
  }
  judge_path directory_$slice.setup max 0 -to $directory_pins
}

# clock arrival
#
# Each register's arrival is midway between its early and late rising arrival. A spine
# register talks to a slice when it launches into one of its inputs or captures one of
# its outputs.
proc mean_arrival {clock_pins} {
  set sum 0.0
  foreach pin $clock_pins {
    set early [sta::time_ui_sta [get_property $pin arrival_min_rise]]
    set late [sta::time_ui_sta [get_property $pin arrival_max_rise]]
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {[llength $clock_pins] ? $sum / [llength $clock_pins] * 1e12 : "nan"}]
}

step clock_arrival {
  foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    if {[get_name [$instance cell]] ni $macro_names} {
      dict lappend register_clock_pins [full_name $instance] $pin
    }
  }
  foreach slice $slices {
    lassign $boundaries($slice) inputs outputs own_registers
    set slice_pins {}
    foreach name [lmap cell $own_registers {full_name $cell}] {
      if {[dict exists $register_clock_pins $name]} {
        lappend slice_pins {*}[dict get $register_clock_pins $name]
      }
    }
    set neighbours [concat \
      [get_fanin -to $inputs -startpoints_only -flat -only_cells -trace_arcs enabled] \
      [get_fanout -from $outputs -endpoints_only -flat -only_cells -trace_arcs enabled]]
    set spine_pins {}
    foreach name [lsort -unique [lmap cell $neighbours {full_name $cell}]] {
      if {![regexp {^u_slice\d/} $name] && [dict exists $register_clock_pins $name]} {
        lappend spine_pins {*}[dict get $register_clock_pins $name]
      }
    }
    set slice_mean [mean_arrival $slice_pins]
    set spine_mean [mean_arrival $spine_pins]
    if {![llength $slice_pins] || ![llength $spine_pins]} {
      error "$slice: [llength $slice_pins] slice and [llength $spine_pins] spine register clock pins found"
    }
    line NOTE arrival_$slice [format "slice registers %.1f ps (%d), spine registers %.1f ps (%d), spine less slice %+.1f ps" \
      $slice_mean [llength $slice_pins] $spine_mean [llength $spine_pins] [expr {$spine_mean - $slice_mean}]]
  }
}

finish
