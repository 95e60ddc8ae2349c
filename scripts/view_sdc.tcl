# Standalone hand-off SDC of one level, mode and corner, or with PORT_SLACKS its port slacks under the flow's SDC

source flow/common/platform.tcl
source flow/common/checks.tcl
source scripts/port_slacks.tcl

# final database at one corner
#
# Only this corner is loaded, so that no arrival comes from another corner's delays.
set level_build $::env(LEVEL_BUILD)
read_db $level_build/final.odb
set design [[ord::get_db_block] getName]
if {$design eq "hje_slice"} {
  source flow/hje_slice/settings.tcl
  set macros $slice_macros
} elseif {$design eq "hje_top"} {
  set macros {fakeregfile_64x64}
} else {
  error "$level_build/final.odb holds $design, neither hje_slice nor hje_top"
}

set corner $::env(CORNER)
read_platform_libraries $corner $macros
if {$design eq "hje_top"} {
  # The fast view holds each slice output's latest clock-to-output and the early view
  # its earliest, as the top's own timing reads them.
  set slice_views $::env(SLICE_VIEWS)
  if {$corner eq "fast"} {
    read_liberty -max $slice_views/hje_slice_fast.lib
    read_liberty -min $slice_views/hje_slice_fast_early.lib
  } else {
    read_liberty $slice_views/hje_slice_$corner.lib
  }
}

if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "the session's time unit is not 1 ps"
}
set flow_sdc $::env(FLOW_SDC)
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
read_spef $level_build/final.spef

if {[info exists ::env(PORT_SLACKS)]} {
  write_port_slacks $::env(PORT_SLACKS)
  puts "view sdc: port slacks of $flow_sdc at $corner in $::env(PORT_SLACKS)"
  exit
}

# Reference pins
#
# The flow's SDC counts each clock's port budgets from one register clock pin
# (at_mean_arrival). The constraints as OpenSTA holds them name that pin.
set view_sdc $::env(VIEW_SDC)
set written $view_sdc.flow
write_sdc -no_timestamp $written
set handle [open $written]
set flow_text [read $handle]
close $handle
file delete $written

set references {}
foreach line [split $flow_text \n] {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin_name]} continue
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
    error "$flow_sdc: a port delay has a reference pin but no clock: $line"
  }
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin_name} {
    error "$flow_sdc: clock $clock counts from two reference pins"
  }
  dict set references $clock $pin_name
}

# OpenSTA starts an input delay at the reference pin's arrival of the same side
# (late for -max, early for -min) and ends an output delay there in the same way,
# with no reconvergence credit on either. That is the arrival that the numbers take.
set arrivals {}
dict for {clock pin_name} $references {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "$flow_sdc: reference pin $pin_name matches [llength $pin] pins"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    error "$pin_name has no arrival of $clock at $corner"
  }
  dict set arrivals $clock [dict create pin $pin_name late $late early $early]
}

# Constraints as numbers
#
# The flow's SDC is evaluated in an interpreter of its own, where each SDC command
# becomes a line of the view and each object query the query's own text. A command
# or query that has no such line stops the script, so nothing is dropped unseen.
namespace eval view {
  variable objects {}
  variable lines {}
  variable referenced_inputs {}
  variable referenced_outputs {}
  variable path_delays 0
}

proc view::object {text} {
  variable objects
  set token @object[llength $objects]
  lappend objects $text
  return $token
}

proc view::is_object {word} {
  if {![string is list $word] || ![llength $word]} {
    return 0
  }
  foreach item $word {
    if {![regexp {^@object[0-9]+$} $item]} {
      return 0
    }
  }
  return 1
}

# Tokens of one kind become one query, with the patterns of each in turn.
proc view::object_text {word} {
  variable objects
  set kind ""
  set patterns {}
  foreach token $word {
    lassign [lindex $objects [string range $token 7 end]] query items
    if {$kind ne "" && $query ne $kind} {
      error "one argument mixes $kind and $query"
    }
    set kind $query
    foreach item $items {
      if {$item ni $patterns} {
        lappend patterns $item
      }
    }
  }
  set text [join $patterns " "]
  if {[regexp {[{}\\\s]} [join $patterns ""]]} {
    error "$kind $text: a pattern that the view cannot write"
  }
  if {[llength $patterns] == 1 && [regexp {^[A-Za-z0-9_*/.]+$} $text]} {
    return "\[$kind $text\]"
  }
  return "\[$kind {$text}\]"
}

proc view::number {value} {
  if {[string is integer -strict $value]} {
    return $value
  }
  return [regsub {\.?0+$} [format %.4f $value] ""]
}

proc view::word {word} {
  if {[is_object $word]} {
    return [object_text $word]
  }
  if {[string is double -strict $word]} {
    return [number $word]
  }
  if {[string match @reference* $word]} {
    error "a reference pin outside set_input_delay and set_output_delay"
  }
  return [list $word]
}

proc view::emit {command args} {
  variable lines
  lappend lines [join [list $command {*}[lmap word $args {word $word}]] " "]
}

proc view::query {kind args} {
  set patterns {}
  foreach pattern [concat {*}$args] {
    if {[string match -* $pattern]} {
      error "$kind $pattern: the view takes plain patterns only"
    }
    lappend patterns $pattern
  }
  return [object [list $kind $patterns]]
}

# all_inputs and the like become the port names that they stand for here, with one
# pattern for each bus.
proc view::port_names {ports} {
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
      set name "$bus\[*\]"
    }
    if {$name ni $names} {
      lappend names $name
    }
  }
  set listed [lsort [lmap port [get_ports $names] {get_full_name $port}]]
  if {$listed ne [lsort [lmap port $ports {get_full_name $port}]]} {
    error "the port names $names do not stand for the same ports"
  }
  return [object [list get_ports [lsort $names]]]
}

proc view::all_inputs {args} {
  if {$args ni {{} -no_clocks}} {
    error "all_inputs $args: the view takes -no_clocks only"
  }
  return [port_names [::all_inputs {*}$args]]
}

proc view::all_outputs {} {
  return [port_names [::all_outputs]]
}

proc view::all_clocks {} {
  return [object [list get_clocks [lsort [lmap clock [::all_clocks] {get_name $clock}]]]]
}

proc view::at_mean_arrival {clock} {
  global arrivals
  if {![dict exists $arrivals $clock]} {
    error "at_mean_arrival $clock: the flow's constraints give $clock no reference pin"
  }
  return [list -clock $clock -reference_pin @reference:$clock]
}

proc view::source {path} {
  if {[file tail $path] ne "sdc.tcl"} {
    error "source $path: the view takes no script"
  }
}

# set_input_delay and set_output_delay with the reference arrival folded into the
# value: an input's late arrival into its maximum and its early one into its
# minimum, and the same arrivals taken off an output's. Without -max or -min the
# command becomes two lines.
proc view::port_delay {command args} {
  global arrivals
  set options {}
  set reference ""
  set sides {}
  set positional {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -reference_pin {
        incr index
        set reference [lindex $args $index]
        if {![regexp {^@reference:(.+)$} $reference -> reference]} {
          error "$command: a reference pin other than at_mean_arrival's"
        }
      }
      -clock {
        incr index
        lappend options -clock [lindex $args $index]
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -clock_fall {
        lappend options $word
        set falling 1
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend options $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  if {[llength $positional] != 2} {
    error "$command $args: a delay and the ports are needed"
  }
  lassign $positional delay ports
  if {$reference eq ""} {
    emit $command {*}$options {*}[lmap side $sides {string cat - $side}] $delay $ports
    return
  }
  if {[info exists falling]} {
    error "$command: -clock_fall with a reference pin"
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  variable path_delays
  if {$path_delays} {
    error "$command with a reference pin after a path delay, which would miss it"
  }
  if {$command eq "set_output_delay"} {
    variable referenced_outputs
    dict lappend referenced_outputs $reference $ports
  } else {
    variable referenced_inputs
    lappend referenced_inputs {*}$ports
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  foreach side $sides {
    set arrival [dict get $arrivals $reference [expr {$side eq "max" ? "late" : "early"}]]
    emit $command {*}$options -$side [format %.3f [expr {$delay + $sign * $arrival}]] $ports
  }
}

# A path delay with -ignore_clock_latency that ends at an output takes the output
# delay alone as its margin, without the reference pin's arrival, so every output
# with a reference arrival gets a bound of its own from the same start, less the
# late arrival that its output delay now holds. Other path delays near a reference
# arrival have not been measured, and stop the script.
proc view::path_delay {command args} {
  variable path_delays
  variable referenced_inputs
  variable referenced_outputs
  global arrivals
  emit $command {*}$args
  set path_delays 1
  if {![dict size $referenced_outputs] && ![llength $referenced_inputs]} {
    return
  }
  if {$command ne "set_max_delay" || "-ignore_clock_latency" ni $args} {
    error "$command [join $args]: the view carries only set_max_delay -ignore_clock_latency past a reference arrival"
  }
  set options {}
  set start {}
  set value ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-to -through -rise_to -fall_to -rise_through -fall_through}} {
      error "$command $word: the view takes path delays from their start alone"
    } elseif {$word in {-from -rise_from -fall_from}} {
      lappend start $word [lindex $args [incr index]]
    } elseif {[string is double -strict $word]} {
      set value $word
    } else {
      lappend options $word
    }
  }
  if {[llength $start] != 2 || [lindex $start 0] ne "-from"} {
    error "$command [join $args]: the view takes path delays with one -from"
  }
  set inputs [port_list $referenced_inputs]
  foreach name [port_list [lindex $start 1]] {
    if {$name in $inputs} {
      error "$command starts at $name, which has an input delay with a reference arrival"
    }
  }
  set seen {}
  dict for {clock ports} $referenced_outputs {
    foreach name [port_list [concat {*}$ports]] {
      if {[dict exists $seen $name]} {
        error "$name has output delays with the reference arrivals of two clocks"
      }
      dict set seen $name $clock
    }
  }
  variable lines
  lappend lines "# The same bound to each clock's outputs, less the late arrival in their output delays"
  dict for {clock ports} $referenced_outputs {
    set late [dict get $arrivals $clock late]
    emit $command {*}$options [format %.3f [expr {$value - $late}]] {*}$start -to [concat {*}$ports]
  }
}

# names of the ports that get_ports tokens stand for in the loaded design
proc view::port_list {word} {
  variable objects
  set names {}
  foreach token $word {
    lassign [lindex $objects [string range $token 7 end]] query patterns
    if {$query ne "get_ports"} {
      error "$query where ports are needed"
    }
    lappend names {*}[lmap port [::get_ports $patterns] {get_full_name $port}]
  }
  return [lsort -unique $names]
}

set reader [interp create]
foreach query {get_ports get_clocks get_lib_cells} {
  interp alias $reader $query {} view::query $query
}
foreach command {all_inputs all_outputs all_clocks at_mean_arrival source} {
  interp alias $reader $command {} view::$command
}
foreach command {set_input_delay set_output_delay} {
  interp alias $reader $command {} view::port_delay $command
}
foreach command {set_max_delay set_min_delay} {
  interp alias $reader $command {} view::path_delay $command
}
foreach command {create_clock set_clock_uncertainty set_clock_groups set_timing_derate set_case_analysis
    set_driving_cell set_load set_input_transition set_false_path
    set_multicycle_path set_max_transition set_max_fanout set_max_capacitance} {
  interp alias $reader $command {} view::emit $command
}
foreach command {exec open file cd} {
  $reader hide $command
}

# The flow's file, a whole command at a time. Comments go with the first line that
# the commands after them give. Where those commands read a Tcl global, only the
# label of the block above them stays, since the rest speaks of that global, which
# the view has none of. The title block at the top gives way to the view's own.
set handle [open $flow_sdc]
set source_lines [split [read $handle] \n]
close $handle
set body {}
set pending {}
set chunk ""
set in_title 1
foreach line $source_lines {
  if {$chunk eq ""} {
    if {[string trim $line] eq ""} {
      set in_title 0
      if {![llength $pending] || [lindex $pending end] ne ""} {
        lappend pending ""
      }
      continue
    }
    if {[string match #* [string trimleft $line]]} {
      if {!$in_title} {
        lappend pending [string trim $line]
      }
      continue
    }
  }
  set in_title 0
  append chunk $line \n
  if {![info complete $chunk]} continue
  set view::lines {}
  if {[catch {$reader eval $chunk} message]} {
    error "$flow_sdc: $message, in: [string trim $chunk]"
  }
  if {[llength $view::lines]} {
    while {[llength $pending] && [lindex $pending 0] eq ""
        && (![llength $body] || [lindex $body end] eq "")} {
      set pending [lrange $pending 1 end]
    }
    lappend body {*}$pending {*}$view::lines
    set pending {}
  } elseif {[string match *::* $chunk]} {
    set label [lsearch -glob $pending #*]
    if {$label >= 0} {
      set pending [lrange $pending 0 $label]
    }
  }
  set chunk ""
}
if {$chunk ne ""} {
  error "$flow_sdc ends inside a command"
}
interp delete $reader

# header
set names {slow "slow corner (SS)" fast "fast corner (FF)" typical "typical corner (TT)"}
set mode_names {func "functional mode" shift "scan shift"}
set level $::env(LEVEL)
set mode $::env(MODE)
set header [list "# $level, [dict get $mode_names $mode], [dict get $names $corner] only"]
lappend header "# Written by scripts/view_sdc.tcl for $::env(VIEWS_RUN) at commit $::env(COMMIT), from" \
  "#   $level_build/final.odb" "#   $level_build/final.spef" "#   $flow_sdc"
lappend header "#"
lappend header "# Each port delay counts from the ideal clock edge. The flow's constraints count" \
  "# their budgets from the arrival at one register clock pin near the tree's mean, which" \
  "# is added in here as measured at this corner:"
dict for {clock arrival} $arrivals {
  lappend header [format "#   %s at %s, late %.3f ps, early %.3f ps" $clock [dict get $arrival pin] \
    [dict get $arrival late] [dict get $arrival early]]
}
lappend header "# An input delay has the late arrival added to its maximum and the early one to its" \
  "# minimum, and an output delay has the same taken off. The clocks must be propagated," \
  "# and another corner needs its own file."

set tail {"" "# propagated clocks"}
lappend tail "# The numbers above hold against the routed tree, so the clocks are propagated."
lappend tail "set_propagated_clock [view::object_text [view::all_clocks]]"

set handle [open $view_sdc w]
puts $handle [join [concat $header {""} $body $tail] \n]
close $handle
puts "view sdc: $view_sdc, [llength $body] lines from $flow_sdc"
