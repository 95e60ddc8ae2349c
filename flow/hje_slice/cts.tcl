# hje_slice clock tree from the west-edge pin, then setup and hold repair at both corners

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/place.odb
source flow/hje_slice/settings.tcl
read_repair_corners $slice_macros
read_sdc_strict $::env(FUNC_SDC)
set_platform_rc
set_dont_use $dont_use_cells

# The platform's clock wire is 51 ohm/um. The tree runs on M5 and M6, at about 19.
set_wire_rc -clock -layer M5

# SRAM clock pins
#
# The tree builder would give the SRAMs a macro tree of their own and clock them
# apart from the registers that talk to them. They are taken off the clock and hung
# on the register tree's nearest leaf once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend memory_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# The tree builder finds no layout for its dummy loads in this kit (CTS-0118), so it
# goes without them.
# Clusters span at most 25 um: at 40, one leaf of the compare pipeline reached flops
# on both sides of an entry bank, and six of its pins saw 71.6 ps of slew at TT
# against 60 (run slice-routed-2).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 -dont_use_dummy_load
tidy_clock_leaves 25

# Leaves are the buffers of the ungated tree, reached from the clock port through
# buffers alone, that drive register clock pins.
proc leaf_drivers {} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      lappend nets $output
      foreach load [$output getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

set leaves [leaf_drivers]
if {[llength $leaves] == 0} {
  error "the clock tree has no leaf buffers"
}
# The SRAMs hang on a branch of their own below the ungated tree's first level: a
# buffer at the centre of their clock pins, driven like the ungated leaves, then one
# buffer beside each SRAM. Their pins then see the registers' number of levels and
# short wires. Hung straight on a leaf net, the far banks came 60 ps late at slow.
set leaf [lindex $leaves 0]
set source_net [[$leaf findITerm A] getNet]
set driver [$source_net getFirstOutput]
if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
  set source_net [[[$driver getInst] findITerm A] getNet]
}
set sum_x 0
set sum_y 0
foreach pair $memory_clocks {
  lassign [[lindex $pair 0] getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set count [llength $memory_clocks]
set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clkbuf_memories]
set branch_net [odb::dbNet_create $block clkbuf_memories]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $source_net
[$branch findITerm Y] connect $branch_net
$branch setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
$branch setPlacementStatus PLACED
puts "cts: memory branch from [$source_net getName]"

set memory_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
foreach pair $memory_clocks {
  lassign $pair iterm root_net
  lassign [$iterm getAvgXY] found x y
  set memory [$iterm getInst]
  set name "clkbuf_memory_[string map {. _} [$memory getName]]"
  set buffer [odb::dbInst_create $block $memory_buffer $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$memory getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set buffer_x [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set buffer_x [expr {[$box xMax] + 2 * $dbu}]
  }
  $buffer setLocation $buffer_x [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# Port budgets count from the built tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Memory branch level
#
# The branch moves up the ungated tree, one buffer level at a time, while the SRAM
# clock pins come more than 15 ps after the registers' mean arrival at slow.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set register_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == CLK"]
set memory_pins [lmap pair $memory_clocks {get_pins "[[[lindex $pair 0] getInst] getName]/clk"}]
for {set level 0} {$level < 4} {incr level} {
  set register_mean [mean_arrival $register_clocks]
  set memory_mean [mean_arrival $memory_pins]
  puts [format "cts: SRAM clocks %.1f ps, registers %.1f ps" $memory_mean $register_mean]
  if {$memory_mean - $register_mean < 15} break
  set input [$branch findITerm A]
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
  set upper [[[$driver getInst] findITerm A] getNet]
  $input disconnect
  $input connect $upper
  puts "cts: memory branch moved up to [$upper getName]"
  estimate_parasitics -placement
}

# Repair
#
# Hold keeps 5 ps beyond the SDC's uncertainty, since flat timing at the top reads
# hold inside a slice a few ps worse than the slice alone. The scan paths from QN to
# SI take most of the hold buffers, hence the raised buffer limit.
repair_timing -setup -setup_margin 15 -skip_last_gasp
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $build_dir/cts.odb
write_stage_report cts $build_dir/cts.rpt 10
write_clock_report $build_dir/cts.rpt
