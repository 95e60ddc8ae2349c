# Scan stitch by location: eight chains at the ports, chain 7 for the clk_reg registers alone, lockup latches at the slices
set scan_enable [[$block findBTerm scan_en] getNet]

# Registers of a clock, traced from its port through buffers and clock gates
proc clock_sinks {port} {
  set sinks {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match SDF* $master] && $pin eq "CLK"} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each element is {input_iterm output_iterm x y}: a scan flop, or one slice chain.
proc flop_element {inst} {
  lassign [center $inst] x y
  return [list [$inst findITerm SI] [$inst findITerm QN] $x $y]
}

# A loop up the west side of the spine and down the east side, so chains that
# start and end at the south ports stay short.
proc loop_order {elements middle} {
  set west {}
  set east {}
  foreach element $elements {
    if {[lindex $element 2] < $middle} {
      lappend west $element
    } else {
      lappend east $element
    }
  }
  return [concat [lsort -integer -index 3 $west] [lsort -integer -decreasing -index 3 $east]]
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "scan_[string map {/ _ . _} [$iterm getName]]"
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc is_slice_element {element} {
  return [[[[lindex $element 0] getInst] getMaster] isBlock]
}

# Lockup latch between two elements, placed on the spine side of the slice pin it serves
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set lockup_clock [[$block findBTerm clk] getNet]
set lockup_offset [$block micronsToDbu 1.0]

proc lockup_latch {name net pin} {
  set latch [odb::dbInst_create $::block $::lockup_master $name]
  [$latch findITerm CLK] connect $::lockup_clock
  [$latch findITerm D] connect $net
  set output [odb::dbNet_create $::block $name]
  [$latch findITerm Q] connect $output
  lassign [center $pin] x y
  if {$x < $::loop_split} {
    set x [expr {$x + $::lockup_offset}]
  } else {
    set x [expr {$x - $::lockup_offset - [$::lockup_master getWidth]}]
  }
  $latch setLocation $x [expr {$y - [$::lockup_master getHeight] / 2}]
  $latch setPlacementStatus PLACED
  return $output
}

# A chain from scan_in to scan_out through its elements. Wherever it enters or
# leaves a slice, a lockup latch holds the data for half a cycle, because the
# slice registers and the spine registers are clocked by different trees.
proc stitch_chain {index elements} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set previous {}
  set latches 0
  foreach element $elements {
    lassign $element input output
    if {$previous ne {} && ([is_slice_element $previous] || [is_slice_element $element])} {
      if {[is_slice_element $element]} {
        set pin $input
      } else {
        set pin [lindex $previous 1]
      }
      set net [lockup_latch "scan_lockup_${index}_$latches" $net $pin]
      incr latches
    }
    $input disconnect
    $input connect $net
    set net [output_net $output]
    set previous $element
  }
  set port [$::block findBTerm "scan_out\[$index\]"]
  set tied_net [$port getNet]
  $port disconnect
  $port connect $net
  remove_tie $tied_net
  return $latches
}

# Synthesis ties each scan_out port low through a buffer. Once the port leaves
# that net, the buffer and its tie cell drive nothing, but the netlist writer would
# still name the old net after the port and give the port a second driver.
proc remove_tie {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      break
    }
    set input_net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc chain_summary {index elements latches} {
  set flops 0
  set slice_chains {}
  foreach element $elements {
    if {[is_slice_element $element]} {
      set input [lindex $element 0]
      lappend slice_chains [[$input getInst] getName]/[[$input getMTerm] getName]
    } else {
      incr flops
    }
  }
  if {$slice_chains eq {}} {
    set slice_chains none
  }
  puts "scan chain $index: $flops flops, $latches lockup latches, slice chains [join $slice_chains {, }]"
}

set clk_flops [clock_sinks clk]
set reg_flops [clock_sinks clk_reg]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[llength $clk_flops] + [llength $reg_flops] != $scan_flops} {
  error "[expr {$scan_flops - [llength $clk_flops] - [llength $reg_flops]}] scan flops are on neither clk nor clk_reg"
}

# A chain through a reset synchronizer would let its first stage sample the
# asynchronous reset port in shift, so the synchronizers stay out of scan.
foreach inst [concat $clk_flops $reg_flops] {
  if {[string match *reset_sync* [$inst getName]]} {
    error "[$inst getName] is a reset synchronizer stage in a scan chain"
  }
}

foreach inst [concat $clk_flops $reg_flops] {
  set enable [$inst findITerm SE]
  $enable connect $scan_enable
}

# chain 7: the register clock domain
set loop_split [$block micronsToDbu $spine_middle]
set reg_elements {}
foreach inst $reg_flops {
  lappend reg_elements [flop_element $inst]
}
set reg_elements [loop_order $reg_elements $loop_split]
set reg_latches [stitch_chain 7 $reg_elements]

# Chains 0 to 6: the clk registers and the sixteen slice chains, dealt out in turn
# along the loop. Every chain then runs the whole loop, so it starts and ends by the
# scan pins on the south edge.
set clk_elements {}
foreach inst $clk_flops {
  lappend clk_elements [flop_element $inst]
}
set clk_elements [loop_order $clk_elements $loop_split]
set slice_elements {}
foreach slice [slice_instances] {
  for {set bit 0} {$bit < 4} {incr bit} {
    set input [$slice findITerm "scan_in\[$bit\]"]
    lassign [center $input] x y
    lappend slice_elements [list $input [$slice findITerm "scan_out\[$bit\]"] $x $y]
  }
}
set slice_elements [loop_order $slice_elements $loop_split]
set chains 7
set chain_elements [lrepeat $chains {}]
set position 0
foreach element $clk_elements {
  lset chain_elements [expr {$position % $chains}] end+1 $element
  incr position
}
set position 0
foreach element $slice_elements {
  lset chain_elements [expr {$position % $chains}] end+1 $element
  incr position
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set elements [loop_order [lindex $chain_elements $chain] $loop_split]
  chain_summary $chain $elements [stitch_chain $chain $elements]
}
chain_summary 7 $reg_elements $reg_latches

# Tie cells whose only load was a scan port or a slice's scan input
foreach inst [$block getInsts] {
  if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
