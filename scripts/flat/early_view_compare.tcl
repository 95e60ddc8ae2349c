# Compares hold at the slice output endpoints between the slice views and flat timing, run by tclsh from scripts/flat.mk

lassign $argv view_file flat_file
set failures {}

# The flow holds the top registers behind the slice outputs to this much more hold
# uncertainty than the clock's own, so the early view may read at most that much
# better than flat.
source flow/hje_top/margins.tcl
set margin $slice_output_hold_margin

proc read_slacks {file} {
  global failures
  set slacks {}
  if {![file readable $file]} {
    lappend failures "missing $file"
    return $slacks
  }
  set handle [open $file]
  set number 0
  while {[gets $handle text] >= 0} {
    incr number
    if {[llength $text] != 3 || ![string is double -strict [lindex $text 1]]} {
      lappend failures "$file line $number unparsed: $text"
      continue
    }
    lassign $text endpoint slack start
    dict set slacks $endpoint [list $slack $start]
  }
  close $handle
  if {![dict size $slacks]} {
    lappend failures "no endpoints in $file"
  }
  return $slacks
}

set view [read_slacks $view_file]
set flat [read_slacks $flat_file]

set view_only [lmap name [dict keys $view] {expr {[dict exists $flat $name] ? [continue] : $name}}]
set flat_only [lmap name [dict keys $flat] {expr {[dict exists $view $name] ? [continue] : $name}}]
foreach {side names} [list "early view" $view_only flat $flat_only] {
  if {[llength $names]} {
    lappend failures "[llength $names] endpoints on the $side only: [join [lrange $names 0 2] {, }]"
  }
}

proc worst {slacks} {
  set worst ""
  dict for {name record} $slacks {
    if {$worst eq "" || [lindex $record 0] < [lindex $worst 1]} {
      set worst [list $name {*}$record]
    }
  }
  return $worst
}

set differences {}
set beyond {}
dict for {name record} $view {
  if {[dict exists $flat $name]} {
    set difference [expr {[lindex $record 0] - [lindex [dict get $flat $name] 0]}]
    lappend differences $difference
    if {$difference > $margin} {
      lappend beyond [list $name $difference]
    }
  }
}

puts [format "endpoints: %d compared, %d on the early view, %d flat" [llength $differences] [dict size $view] [dict size $flat]]
if {[llength $differences]} {
  set sorted [lsort -real $differences]
  set count [llength $sorted]
  set median [expr {$count % 2 ? [lindex $sorted [expr {$count / 2}]]
    : ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
  puts [format "early view less flat: %+.1f to %+.1f ps, median %+.1f ps" [lindex $sorted 0] [lindex $sorted end] $median]
}
foreach {side slacks} [list "early view" $view flat $flat] {
  if {[dict size $slacks]} {
    lassign [worst $slacks] name slack start
    puts [format "worst %s: %.1f ps at %s from %s" $side $slack $name $start]
  }
}
puts [format "endpoints where the early view reads more than %.1f ps better than flat: %d" $margin [llength $beyond]]
if {[llength $beyond]} {
  set largest [lindex [lsort -real -decreasing -index 1 $beyond] 0]
  lappend failures [format "%d endpoints beyond the margin, most %+.1f ps at %s" [llength $beyond] [lindex $largest 1] [lindex $largest 0]]
}

foreach failure $failures {
  puts "  $failure"
}
puts [expr {[llength $failures] ? "FAIL" : "PASS"}]
exit [expr {[llength $failures] ? 1 : 0}]
