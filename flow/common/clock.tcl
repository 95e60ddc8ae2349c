# Clock leaves after the tree builder
#
# The tree builder spots a leaf buffer where its own legalizer finds room, and a
# leaf whose registers sit beyond a macro or a slice ended on the far side of it:
# a slice leaf 35 um west of its five registers across an entry bank routed 180 um
# and gave them 171 ps of slew at TT (run slice-routed-4), and a top leaf 45 to 55
# um east of its twenty FIFO input registers in the north notch did the same (run
# top-routed-3). Some leaves also spread their registers far beyond the cluster
# diameter asked for (a top leaf over 150 um of the spine).
#
# tidy_clock_leaves splits each leaf whose loads span more than max_span um along
# either axis at the median of the longer one, until every part fits, with a copy
# of the leaf buffer for each new part on the same input net, and puts each leaf
# buffer at the middle of its loads. The stage legalizes afterwards. A leaf is a
# buffer of the tree (its output net has the CLOCK type) that drives no buffer or
# inverter. Returns {moved split}.

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc clock_loads_span {loads} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $dx $dy]
}

# Groups of loads, none spanning more than max_dbu along either axis
proc clock_load_groups {loads max_dbu} {
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  lassign [clock_loads_span $loads] dx dy
  if {$dx <= $max_dbu && $dy <= $max_dbu} {
    return [list $loads]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set keyed {}
  foreach iterm $loads {
    set xy [$iterm getAvgXY]
    lappend keyed [list [lindex $xy $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
  return [concat [clock_load_groups $low $max_dbu] [clock_load_groups $high $max_dbu]]
}

proc clock_place_at_loads {inst loads} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $loads]
  set master [$inst getMaster]
  set x [expr {$sum_x / $count - [$master getWidth] / 2}]
  set y [expr {$sum_y / $count - [$master getHeight] / 2}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [expr {abs($x - $old_x) + abs($y - $old_y)}]
}

proc tidy_clock_leaves {max_span} {
  set block [ord::get_db_block]
  set max_dbu [expr {int($max_span * [$block getDbUnitsPerMicron])}]
  set near [expr {2 * [$block getDbUnitsPerMicron]}]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads [input_loads $net]
    if {[llength $loads] == 0} continue
    set leaf 1
    foreach iterm $loads {
      if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves $inst
    }
  }
  set moved 0
  set split 0
  foreach inst $leaves {
    set net [[$inst findITerm Y] getNet]
    set groups [clock_load_groups [input_loads $net] $max_dbu]
    if {[clock_place_at_loads $inst [lindex $groups 0]] > $near} {
      incr moved
    }
    set input_net [[$inst findITerm A] getNet]
    set index 0
    foreach group [lrange $groups 1 end] {
      while {[$block findInst "[$inst getName]_part$index"] ne "NULL"} {
        incr index
      }
      set name "[$inst getName]_part$index"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      set copy_net [odb::dbNet_create $block $name]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input_net
      [$copy findITerm Y] connect $copy_net
      move_loads $group $copy_net
      clock_place_at_loads $copy $group
      incr split
    }
  }
  puts "clock: [llength $leaves] leaves, $moved moved to their loads, $split added where loads spanned over $max_span um"
  return [list $moved $split]
}
