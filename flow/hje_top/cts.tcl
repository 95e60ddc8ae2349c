# Top level clock trees: our own clk trunk from the middle of the spine, the tool's trees below it, then repair at both corners
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/clock.tcl
source flow/common/clock_balance.tcl
source flow/common/chains.tcl
source flow/hje_top/chains.tcl

set build $::env(TOP_BUILD)
set top_macros {fakeregfile_64x64}

read_db $build/place.odb
read_repair_corners $top_macros
set slice_views [file dirname $::env(SLICE_LIB)]
read_liberty -corner slow $slice_views/hje_slice_slow.lib
# The fast view holds each slice output's latest clock-to-output and the early view
# its earliest, so hold at FF is timed on the early one.
read_liberty -corner fast -max $slice_views/hje_slice_fast.lib
read_liberty -corner fast -min $slice_views/hje_slice_fast_early.lib
read_sdc_strict $::env(TOP_FUNC_SDC)
set_platform_rc
set_dont_use $dont_use_cells
source flow/hje_top/geometry.tcl
source flow/hje_top/report.tcl
source flow/hje_top/margins.tcl

# The platform's clock wire is 51 ohm/um. The trees run on M5 and above, at about 19.
set_wire_rc -clock -layer M5

# Slice register latency
#
# The routed slice writes its mean register latency beside its views, a file for
# each corner. A placed view has no tree and so no such file, and a run on placed
# views names a folder of assumed figures in SLICE_LATENCY_DIR.
set latency_dir $slice_views
if {[info exists ::env(SLICE_LATENCY_DIR)]} {
  set latency_dir $::env(SLICE_LATENCY_DIR)
}
set slice_latency {}
foreach corner {slow fast} {
  set path $latency_dir/hje_slice_$corner.latency
  if {![file exists $path]} {
    error "the slice's register latency at the $corner corner is missing: $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^clock_latency_ps\s+([0-9.]+)\s*$} $text -> value]} {
    error "$path has no clock_latency_ps line"
  }
  dict set slice_latency $corner $value
}
puts "cts: slice register latency $slice_latency ps, from $latency_dir"

# Cells and helpers
set trunk_buffer BUFx12_ASAP7_75t_SL
set pin_buffer BUFx16f_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_SL
set memory_buffer BUFx8_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set start_time [clock seconds]

# clk loads
set clock_net [[$block findBTerm clk] getNet]
set slice_pins {}
set memory_pins {}
set spine_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "hje_slice"} {
    lappend slice_pins $iterm
  } elseif {[$master isBlock]} {
    lappend memory_pins $iterm
  } else {
    lappend spine_pins $iterm
  }
}
if {[llength $slice_pins] != 4} {
  error "expected four slice clock pins on clk, found [llength $slice_pins]"
}
puts "cts: clk drives [llength $spine_pins] spine sinks, [llength $memory_pins] SRAM clock pins and 4 slices"

# SRAM clock pins
#
# The tree builder would give the SRAMs a macro tree of their own and clock them
# apart from the registers that talk to them. They are taken off the clock and hung
# on the register tree's nearest leaf once it is built.
foreach iterm $memory_pins {
  $iterm disconnect
}

# Trunk
#
# The port sits at the south end of the spine. Repeaters carry the clock up the
# spine to the root in the channel between the slice rows. From the root one
# branch feeds the spine tap, where the tool's tree starts, and the other runs up
# and down, through a repeater halfway each way, to buffers beside the four slice
# clock pins, which lie at equal distances above and below the root.
# The trunk keeps the default width: at double width its wires met their vias in
# shapes that are not rectangles, and the router left 36 rect-only markers on the
# trunk nets (run top-routed-2).
create_ndr -name clock_trunk -spacing {*2}
set trunk_nets [list $clock_net]
foreach iterm [concat $slice_pins $spine_pins] {
  $iterm disconnect
}

lassign [pin_center [lindex [[$block findBTerm clk] getBPins] 0]] port_x port_y
set feed_spacing 80.0
set feeds [expr {int(ceil(($channel_middle - $port_y) / $feed_spacing)) - 1}]
set net $clock_net
for {set feed 1} {$feed <= $feeds} {incr feed} {
  set y [expr {$port_y + ($channel_middle - $port_y) * $feed / ($feeds + 1)}]
  set net [clock_buffer clk_feed_$feed $trunk_buffer $port_x $y $net]
  lappend trunk_nets $net
}
set root_net [clock_buffer clk_root $trunk_buffer $spine_middle $channel_middle $net]
lappend trunk_nets $root_net

set spine_net [clock_buffer clk_spine $trunk_buffer $spine_middle $channel_middle $root_net]
move_loads $spine_pins $spine_net

set slice_trunk_net [clock_buffer clk_slice_trunk $trunk_buffer $spine_middle $channel_middle $root_net]
lappend trunk_nets $slice_trunk_net
set pin_offset 2.0
foreach half {south north} {
  set pins {}
  set pin_y 0.0
  foreach iterm $slice_pins {
    lassign [pin_center $iterm] x y
    if {($y < $channel_middle) == ($half eq "south")} {
      lappend pins $iterm
      set pin_y $y
    }
  }
  if {[llength $pins] != 2} {
    error "expected two slice clock pins in the $half half, found [llength $pins]"
  }
  set net [clock_buffer clk_slice_$half $trunk_buffer $spine_middle [expr {($channel_middle + $pin_y) / 2}] $slice_trunk_net]
  lappend trunk_nets $net
  foreach iterm $pins {
    lassign [pin_center $iterm] x y
    if {$x < $spine_middle} {
      set x [expr {$x + $pin_offset}]
    } else {
      set x [expr {$x - $pin_offset}]
    }
    set pin_net [clock_buffer clk_[[$iterm getInst] getName] $pin_buffer $x $y $net]
    $iterm connect $pin_net
    lappend trunk_nets $pin_net
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Tool-built trees
#
# The tool builds the spine's tree below our tap and the whole clk_reg tree. A net
# behind a clock gate gets a tree only if it is named too.
proc gated_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return $nets
}
set register_net [[$block findBTerm clk_reg] getNet]
set tree_nets [concat $spine_net [gated_nets $spine_net] $register_net [gated_nets $register_net]]

# The tool's latency balancer, which delays the registers beside the clock gates,
# times each sink from the net that it builds. While it runs, clk starts at our tap.
create_clock -name clk -period [get_property [get_clocks clk] period] [get_pins clk_spine/Y]

# Dummy loads are left out: the tool looks their inverter up in the wrong corner's
# library and stops (CTS-0118). Clusters span at most 30 um: with the tool's default,
# leaves of the FIFO input registers spread over 60 to 90 um of the notches, and 99
# clock pins saw up to 110 ps of slew at TT against 60 (run top-routed-2). At 20
# sinks a leaf gets a BUFx8, and 364 pins saw up to 127 ps (run top-routed-3).
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] \
  -root_buf $trunk_buffer -buf_list $tree_buffers -dont_use_dummy_load \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30
tidy_clock_leaves 30
puts "cts: trees built in [expr {[clock seconds] - $start_time}] s"

# SRAM clock pins on the nearest ungated leaf
#
# A register file's two clock pins load a net like twenty registers do, so each
# macro gets a buffer of its own beside its pins. That buffer and the wire out to
# the notch take about a tree level's delay, so it hangs one level above the leaf.
lassign [clock_walk $spine_net] spine_groups leaves
if {[llength $leaves] == 0} {
  error "the spine's tree has no ungated leaf buffers"
}
set memory_clocks {}
foreach iterm $memory_pins {
  dict lappend memory_clocks [$iterm getInst] $iterm
}
dict for {memory pins} $memory_clocks {
  lassign [pin_center [lindex $pins 0]] x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [pin_center [$leaf findITerm Y]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [[$best findITerm A] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]] && [[$driver findITerm A] getNet] ne $spine_net} {
    set net [[$driver findITerm A] getNet]
  }
  set net [clock_buffer clk_[$memory getName] $memory_buffer $x $y $net]
  move_loads $pins $net
}
puts "cts: [dict size $memory_clocks] SRAMs beside [llength $leaves] ungated leaves"

# Long clock wires are buffered before the balance, which a buffer added later
# would upset.
read_sdc_strict $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# The tool places the tree's buffers in the slice bodies too, and a chain's cells
# are created on one spot, so each measurement follows a legalization.
proc update_arrivals {} {
  with_slices_as_cover {
    detailed_placement
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc slice_pin_arrivals {corner} {
  return [lmap pin [get_pins u_slice*/clk] {clock_arrival $pin $corner}]
}

# clk balance
#
# Every spine group and the slices' registers are brought to the latest of them at
# the slow corner. The slices' registers arrive their own tree's latency after the
# slice pin, and their delay goes on the trunk after the root.
proc clk_groups_and_slices {} {
  set means [group_means $::spine_groups slow]
  dict set means slices [expr {[mean [slice_pin_arrivals slow]] + [dict get $::slice_latency slow]}]
  return $means
}

update_arrivals
set before [clk_groups_and_slices]
set target [tcl::mathfunc::max {*}[dict values $before]]
set items [list [list slices [list [[$block findInst clk_slice_trunk] findITerm A]] clk_slice]]
dict for {head mean} $before {
  if {$head ne "slices"} {
    lappend items [list $head [list $head] clk_spine]
  }
}
set after [balance $items clk_groups_and_slices $target]
puts [format "cts: clk groups from %.1f to %.1f ps before, %.1f to %.1f after, to %.1f" \
  [tcl::mathfunc::min {*}[dict values $before]] [tcl::mathfunc::max {*}[dict values $before]] \
  [tcl::mathfunc::min {*}[dict values $after]] [tcl::mathfunc::max {*}[dict values $after]] $target]

# clk_reg balance
#
# Its groups are brought to their latest, and a delay at the port then brings its
# mean to that of the clk spine registers.
set register_groups [lindex [clock_walk $register_net] 0]
set before [group_means $register_groups slow]
set items {}
dict for {head mean} $before {
  lappend items [list $head [list $head] clk_reg]
}
balance $items [list group_means $register_groups slow] [tcl::mathfunc::max {*}[dict values $before]]

proc register_mean {} {
  return [dict create root [mean_clock_arrival clk_reg slow]]
}
set items [list [list root [input_loads $register_net] clk_reg_root]]
balance $items register_mean [mean_clock_arrival clk slow]

puts "cts: balanced in [expr {[clock seconds] - $start_time}] s, [delay_cells] delay cells"

# Scan chains by leaf
restitch_chains 8 7 $spine_middle
with_slices_as_cover {
  detailed_placement
}

# Repair
#
# Port budgets count from the built tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 15 -skip_last_gasp

# Hold repair needs more buffers here than the tool allows by default: the register
# files want 50 ps of hold on every input, and many shift paths join neighbouring
# flops of different clock groups. Hold repair may not break setup: allowed to, it
# put three buffers on m_axis_result_tready ahead of its fanout, and the u_merge
# clock gates, clocked 170 ps before the registers, missed setup by 59.9 ps (run
# top-cts-1).
#
# The stream inputs arrive at the registers' mean clock arrival at the earliest, so
# each needs some 30 ps at FF. In BUFx2 cells that took 2 to 5 an input: 235 of them
# and 62 ingress flops filled 95% of an 8 x 7 um patch at the south edge, where 78
# router markers stayed (run top-routed-3). The kit's hold buffers, barred with every
# *xp* cell, are free while hold is repaired, so that fewer and slower cells do it:
# 4,848 HB4xp67 in place of about 10,700 BUFx2 (run top-routed-4).
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
if {[llength $hold_cells] == 0} {
  error "no hold buffer cells HB*xp67 in the libraries"
}
unset_dont_use $hold_cells
with_slice_output_hold_margin {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 60

  # What the first pass left, at a cost to setup
  repair_timing -hold -hold_margin 0 -allow_setup_violations -max_buffer_percent 60
}
set_dont_use $hold_cells
set hold_cell_count [llength [get_cells -quiet -filter "ref_name =~ HB*xp67*" *]]
puts "cts: $hold_cell_count hold buffer cells"
with_slices_as_cover {
  detailed_placement
  check_placement -verbose
}
check_slice_outlines
global_connect
check_supplies
puts "cts: repaired in [expr {[clock seconds] - $start_time}] s"

write_db $build/cts.odb
estimate_parasitics -placement
write_stage_report cts $build/cts.rpt 10 read
write_clock_report $build/cts.rpt
write_top_notes $build/cts.rpt

# Balance figures
proc memory_arrivals {corner} {
  set arrivals {}
  dict for {memory pins} $::memory_clocks {
    dict set arrivals $memory [clock_arrival [get_pins [$memory getName]/wclk] $corner]
  }
  return $arrivals
}

set spine_registers [concat {*}[dict values $spine_groups]]
set out [open $build/cts.rpt a]
puts $out ""
foreach corner {slow fast} {
  set pins [slice_pin_arrivals $corner]
  set latency [dict get $slice_latency $corner]
  set arrivals [register_arrivals $corner]
  set spine_values [lmap iterm $spine_registers {dict get $arrivals $iterm}]
  puts $out [format "slice_pin_arrival_%s_ps %s" $corner [join [lmap value $pins {format %.1f $value}]]]
  puts $out [format "slice_register_arrival_%s_ps %.1f" $corner [expr {[mean $pins] + $latency}]]
  puts $out [format "spine_register_mean_%s_ps %.1f" $corner [mean_clock_arrival clk $corner]]
  puts $out [format "spine_register_range_%s_ps %.1f %.1f" $corner \
    [tcl::mathfunc::min {*}$spine_values] [tcl::mathfunc::max {*}$spine_values]]
  puts $out [format "spine_minus_slice_%s_ps %.1f" $corner \
    [expr {[mean_clock_arrival clk $corner] - [mean $pins] - $latency}]]
  puts $out [format "clk_reg_register_mean_%s_ps %.1f" $corner [mean_clock_arrival clk_reg $corner]]
  puts $out [format "register_file_clock_mean_%s_ps %.1f" $corner [mean [dict values [memory_arrivals $corner]]]]
  set scene [sta::find_scene $corner]
  puts $out [format "setup_wns_%s_ps %.1f" $corner [sta::format_time [sta::worst_slack_scene $scene max] 4]]
  puts $out [format "hold_wns_%s_ps %.1f" $corner [sta::format_time [sta::worst_slack_scene $scene min] 4]]
}
puts $out "delay_cells [delay_cells]"
dict for {key chain} $delay_chains {
  if {[llength $chain] > 0} {
    puts $out "delay_chain [llength $chain] [expr {$key eq "slices" || $key eq "root" ? $key : [[$key getInst] getName]}]"
  }
}
close $out
