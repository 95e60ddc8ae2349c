# Lines of the top's stage reports beyond the shared ones: rows, scan and macro places
proc write_top_notes {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[string match SDF* [$master getName]]} {
      incr scan_flops
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
  }

  set out [open $path a]
  puts $out ""
  puts $out [format "row_area_um2 %.1f" $row_area]
  puts $out [format "row_utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
  puts $out "scan_flops $scan_flops"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    puts $out [format "macro %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
  }
  foreach slice [slice_instances] {
    set box [[$slice findITerm clk] getBBox]
    puts $out [format "slice_clock_pin %s %.3f %.3f" [$slice getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  close $out
}
