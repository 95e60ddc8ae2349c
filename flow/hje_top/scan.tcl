# Scan stitch by location: eight chains at the ports, chain 7 for the clk_reg registers alone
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

proc stitch_chain {index elements} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  foreach element $elements {
    lassign $element input output
    $input disconnect
    $input connect $net
    set net [output_net $output]
  }
  set port [$::block findBTerm "scan_out\[$index\]"]
  $port disconnect
  $port connect $net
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
stitch_chain 7 [loop_order $reg_elements $loop_split]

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
  stitch_chain $chain [loop_order [lindex $chain_elements $chain] $loop_split]
  puts "scan chain $chain: [llength [lindex $chain_elements $chain]] elements"
}
puts "scan chain 7: [llength $reg_elements] elements"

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
