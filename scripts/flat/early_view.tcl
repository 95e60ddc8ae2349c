# Hold at the top registers behind the slice outputs at FF, on the slice views or flat, run by sta from scripts/flat.mk

set side $::env(EARLY_SIDE)
set corner FF
set mode func
set sdc_file $::env(EARLY_SDC)
set slice_outputs $::env(SLICE_SIGNOFF)
set top_outputs $::env(TOP_SIGNOFF)
set out $::env(EARLY_OUT)
set slacks_file $::env(EARLY_SLACKS)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set root [pwd]

sta::set_thread_count $::env(THREADS)
file mkdir $out

# A session that cannot read or measure ends with an error line and status 1, which
# the comparison counts as a missing input.
proc stop {message} {
  puts "early view $::side: [lindex [split $message \n] 0]"
  exit 1
}

# inputs
set top_netlist $top_outputs/layout/final.v
set slice_netlist $slice_outputs/layout/final.v
set top_spef $top_outputs/parasitics/$corner.spef
set slice_spef $slice_outputs/parasitics/$corner.spef
if {$side eq "view"} {
  set fast_view $::env(SLICE_FAST_LIB)
  set early_view $::env(SLICE_EARLY_LIB)
  set inputs [list $top_netlist $top_spef $sdc_file $fast_view $early_view]
} elseif {$side eq "flat"} {
  set inputs [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc_file]
} else {
  stop "EARLY_SIDE is view or flat, not $side"
}
set missing [lmap file $inputs {expr {[file readable $file] ? [continue] : $file}}]
if {[llength $missing]} {
  stop "missing [join $missing {, }]"
}

# libraries
source scripts/flat/flat_reading.tcl
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set mended_dir $out/liberty.$side
if {[catch {read_kit_libraries FF} message]} {
  stop $message
}

# The fast view holds each slice output's latest clock-to-output and the early view
# its earliest, as the top's flow and sign-off read them at FF.
if {$side eq "view"} {
  if {[catch {
    read_liberty -max $fast_view
    read_liberty -min $early_view
  } message]} {
    stop $message
  }
}

# netlists, constraints and parasitics
#
# Parasitics go after the SDC, since the timer keeps the reduced nets of any arrival
# the SDC asked for.
if {[catch {
  if {$side eq "flat"} {
    read_verilog $slice_netlist
  }
  read_verilog $top_netlist
  link_top [expr {$side eq "flat" ? "netlist" : "liberty"}]
  read_constraints $sdc_file $mode $corner [expr {$side eq "flat"}]
  if {$side eq "flat"} {
    read_parasitics
  } else {
    read_spef_file $top_spef ""
  }
} message]} {
  stop $message
}

# hold endpoints
#
# Every data pin of a top register is timed, and it is kept when its worst hold path
# starts in a slice. On the views such a path starts at the slice's output pin, and
# flat at a register or macro inside the slice, from which it can only leave through
# an output.
set candidates {}
foreach pin [all_registers -data_pins] {
  if {![regexp {^u_slice\d/} [get_full_name $pin]]} {
    lappend candidates $pin
  }
}
if {![llength $candidates]} {
  stop "no top register data pins"
}
if {[catch {
  set ends [find_timing_paths -path_delay min -to $candidates -group_path_count 1000000 -endpoint_path_count 1]
} message]} {
  stop $message
}

set handle [open $slacks_file w]
set kept 0
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  if {![regexp {^u_slice\d/} $start]} {
    continue
  }
  if {$side eq "view" && ![regexp {^u_slice\d/[^/]+$} $start]} {
    close $handle
    stop "a path on the slice views starts at $start, not at a slice pin"
  }
  puts $handle [format "%s %.2f %s" [get_full_name [get_property $end endpoint]] [expr {[$end slack] * 1e12}] $start]
  incr kept
}
close $handle
puts "early view $side: $kept endpoints of [llength $ends] timed top register data pins in $slacks_file"
