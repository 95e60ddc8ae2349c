# hje_slice pin placement on the spine-facing edges

source flow/common/platform.tcl
source flow/common/report.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/macros.odb
source flow/hje_slice/settings.tcl

proc pins_matching {args} {
  set found {}
  foreach pattern $args {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

# Spread pins evenly over [low, high] along one edge, each centered on a track of its
# layer. A west edge pin runs along x, a notch edge pin along y. Pins are placed by
# their exact location, because the notch edge lies inside the die's bounding box.
proc spread_pins {names layer edge low high} {
  global pin_length dbu notch_y
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {$edge eq "west"} {
    lassign [$grid getGridPatternY 0] origin lines step
  } else {
    lassign [$grid getGridPatternX 0] origin lines step
  }
  set origin [expr {$origin / double($dbu)}]
  set pitch [expr {$step / double($dbu)}]
  set count [llength $names]
  set spacing [expr {($high - $low) / $count}]
  if {$spacing < 2 * $pitch} {
    error "$count pins do not fit on $layer between $low and $high"
  }
  set index 0
  foreach name $names {
    set position [expr {$low + ($index + 0.5) * $spacing}]
    set position [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list [expr {$pin_length / 2.0}] $position] \
        -pin_size [list $pin_length $width]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position [expr {$notch_y - $pin_length / 2.0}]] \
        -pin_size [list $width $pin_length]
    }
    incr index
  }
}

# West edge below the notch
#
# Commands take the edge below the clock and configuration and status the short
# stretch above it, with the reset and scan pins around the clock.
set edge_low [expr {2 * $core_margin}]
set edge_high [expr {$notch_y - 2 * $core_margin}]
set test_half_span 4.0

spread_pins [pins_matching cmd_tuple* cmd_op* cmd_valid cmd_credit] $west_pin_layer west \
  $edge_low [expr {$clock_pin_y - $test_half_span}]
spread_pins [pins_matching rst_n scan_en scan_in*] $west_pin_layer west \
  [expr {$clock_pin_y - $test_half_span}] [expr {$clock_pin_y - 0.5}]
spread_pins clk $west_pin_layer west [expr {$clock_pin_y - 0.1}] [expr {$clock_pin_y + 0.1}]
spread_pins [pins_matching scan_out*] $west_pin_layer west \
  [expr {$clock_pin_y + 0.5}] [expr {$clock_pin_y + $test_half_span}]
spread_pins [pins_matching cfg_valid cfg_addr* cfg_data* sts_*] $west_pin_layer west \
  [expr {$clock_pin_y + $test_half_span}] $edge_high

# Notch south edge
#
# The result pins face the notch, where the top keeps this slice's result FIFO.
spread_pins [pins_matching res_credit res_valid res_end res_null res_data*] $notch_pin_layer notch \
  [expr {2 * $core_margin}] [expr {$notch_width - 2 * $core_margin}]

# Every signal pin must be placed by now.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins left unplaced: $unplaced"
}

write_db $build_dir/pins.odb
write_stage_report pins $build_dir/pins.rpt
