# Worst setup and hold slack of every signal port, for openroad and sta alike

# A port's slack is that of its worst path, from an input and to an output. The
# pin's own slack property is not used, because an input that reaches no endpoint
# reads there as minus its arrival.
proc port_slack {port side} {
  set key [dict get {input -from output -to bidirect -through} [get_property $port direction]]
  set worst ""
  foreach path [find_timing_paths $key $port -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "unconstrained" : [format %.3f $worst]}]
}

# One line a port (name, direction, setup and hold slack in ps, or 'unconstrained'),
# sorted by name, then a closing line with the count, so that a cut file never reads
# as complete. Supply ports are left out, since a netlist without supply pins has none.
proc write_port_slacks {path} {
  if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
    error "the session's time unit is not 1 ps"
  }
  set lines {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {power ground}} continue
    lappend lines [list [get_full_name $port] $direction [port_slack $port max] [port_slack $port min]]
  }
  if {![llength $lines]} {
    error "the design has no signal ports"
  }
  set handle [open $path w]
  puts $handle "port direction setup hold"
  foreach line [lsort -index 0 $lines] {
    puts $handle [join $line " "]
  }
  puts $handle "ports [llength $lines]"
  close $handle
}
