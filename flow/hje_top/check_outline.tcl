# Checks a database of the top: no instance reaches into a slice's L body, no two
# macros overlap, and with the slices read as cover cells every cell sits legally
# on the rows
read_db $::env(OUTLINE_DB)
source flow/hje_top/geometry.tcl
check_slice_outlines

# macro shapes, a slice as its two L body rectangles
set shapes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "hje_slice"} {
    set rects [slice_body_rects $inst]
  } else {
    set box [$inst getBBox]
    set rects [list [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]]
  }
  foreach rect $rects {
    lappend shapes [list [$inst getName] $rect]
  }
}
set overlaps {}
for {set i 0} {$i < [llength $shapes]} {incr i} {
  lassign [lindex $shapes $i] name rect
  lassign $rect x1 y1 x2 y2
  for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
    lassign [lindex $shapes $j] other other_rect
    lassign $other_rect u1 v1 u2 v2
    if {$name ne $other && $x1 < $u2 - 1e-4 && $u1 < $x2 - 1e-4 && $y1 < $v2 - 1e-4 && $v1 < $y2 - 1e-4} {
      lappend overlaps "$name overlaps $other"
    }
  }
}
foreach overlap [lrange $overlaps 0 19] {
  puts "macro overlap: $overlap"
}
if {[llength $overlaps] > 0} {
  error "[llength $overlaps] macro overlaps"
}
puts "outline: no two of [llength $shapes] macro shapes overlap"

with_slices_as_cover {
  check_placement -verbose
}
puts "outline: check_placement passes with the slices as cover cells"
