# Extra hold margin, in the flow only, at the top's registers that capture the
# slices' outputs and at the register files.
#
# The top times hold at FF on the slice's early view, whose clock-to-output arcs are
# the earliest paths. On run top-routed-5 with the views of slice-routed-5, flat
# timing of both netlists with each level's parasitics (make flat-timing-check) read
# hold at the 1,068 registers behind slice outputs at most 0.4 ps worse than the
# early view did (median 0.5 ps better), where the late view had read 9 to 28 ps
# better than flat. While hold is repaired, those capture registers carry this much
# more hold uncertainty than the clock's own, the 0.4 ps rounded up. The sign-off SDC
# is unchanged; reports after the repair read it without the margin.
set slice_output_hold_margin 1.0

# The register files' clock pins carry more hold uncertainty too. Their 50 ps of
# hold on every input, at every corner, is repaired on estimated wires, and on
# release run 6's first ECO round the extraction read one FIFO bank's write data
# 6.3 ps short of where the round's repair had left it; the round could not mend
# it again, since resizing alone reached +0.7 ps there on that database. The
# bank's write and read paths keep over 400 ps of setup slack at SS, so the margin
# costs only hold cells.
set register_file_hold_margin 8.0

proc register_file_clock_pins {} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *] -filter "name == wclk"]
  if {[llength $pins] != 16} {
    error "expected the 16 register files' wclk pins, found [llength $pins]"
  }
  return $pins
}

# The clock's own hold uncertainty, from the SDC that the flow reads
proc sdc_hold_uncertainty {sdc} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) } $text -> value]} {
    error "no clock hold uncertainty in $sdc"
  }
  return $value
}

# The clock pins of the registers that a slice output reaches through the top's
# logic, from the timed paths that start at those outputs.
proc slice_output_capture_clock_pins {} {
  set outputs {}
  foreach slice [slice_instances] {
    foreach iterm [$slice getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [get_pins [$slice getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $outputs] == 0} {
    error "no slice output pins found"
  }
  set clock_pins {}
  foreach path [find_timing_paths -from $outputs -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -corner fast] {
    set clock_pin [get_property $path endpoint_clock_pin]
    # a slice input is no register of the top's
    if {$clock_pin eq "" || $clock_pin eq "NULL"
        || [get_property [get_cells -of_objects $clock_pin] ref_name] eq "hje_slice"} {
      continue
    }
    lappend clock_pins [get_full_name $clock_pin]
  }
  return [get_pins [lsort -unique $clock_pins]]
}

# Runs body with the extra hold uncertainty on those clock pins, then takes it off.
proc with_slice_output_hold_margin {body} {
  set pins [slice_output_capture_clock_pins]
  if {[llength $pins] == 0} {
    error "no top registers found behind the slice outputs"
  }
  set clock_hold [sdc_hold_uncertainty $::env(TOP_FUNC_SDC)]
  puts [format "margins: %d registers capture slice outputs, hold uncertainty %.1f + %.1f ps" \
    [llength $pins] $clock_hold $::slice_output_hold_margin]
  set memory_pins [register_file_clock_pins]
  puts [format "margins: %d register files, hold uncertainty %.1f + %.1f ps" \
    [llength $memory_pins] $clock_hold $::register_file_hold_margin]
  set_clock_uncertainty -hold [expr {$clock_hold + $::slice_output_hold_margin}] $pins
  set_clock_uncertainty -hold [expr {$clock_hold + $::register_file_hold_margin}] $memory_pins
  set status [catch {uplevel 1 $body} result]
  unset_clock_uncertainty -hold $pins
  unset_clock_uncertainty -hold $memory_pins
  if {$status} {
    error $result
  }
  return $result
}
