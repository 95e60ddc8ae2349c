# Hold cells of one level, a report and not a check: for each database in
# HOLD_DBS (the level's stages in order), the count of instances that hold repair
# named hold<N>; for the last, each chain of hold cells by its first load that is
# not a hold cell (a scan input, a register file or SRAM input, any other input)
# and whether the chain starts at an input port. A database that can't be read
# stops the report with an error.

if {![info exists ::env(HOLD_DBS)] || [llength $::env(HOLD_DBS)] == 0} {
  puts "hold cells: HOLD_DBS is unset or empty"
  exit 1
}

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# The class of the load that ends the chain starting at inst
proc chain_end {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set net [output_net $inst]
    if {$net eq ""} {
      return "no output net"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [is_hold [[lindex $loads 0] getInst]]} {
      set inst [[lindex $loads 0] getInst]
      continue
    }
    if {[llength $loads] == 0} {
      return [expr {[llength [$net getBTerms]] > 0 ? "output port" : "no load"}]
    }
    set first ""
    foreach iterm $loads {
      if {![is_hold [$iterm getInst]]} {
        set first $iterm
        break
      }
    }
    if {$first eq ""} {
      return "hold cells only, branching"
    }
    set master [[$first getInst] getMaster]
    set pin [[$first getMTerm] getName]
    if {[string match fakeregfile* [$master getName]]} {
      return "register file input $pin"
    } elseif {[string match fakeram* [$master getName]]} {
      return "SRAM input"
    } elseif {$pin eq "SI"} {
      return "scan input"
    } else {
      return "other input"
    }
  }
  return "chain longer than 64"
}

set databases $::env(HOLD_DBS)
set last [lindex $databases end]
foreach path $databases {
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    puts "hold cells: $path can't be read: $message"
    exit 1
  }
  set block [[$database getChip] getBlock]
  set holds {}
  foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
      lappend holds $inst
    }
  }
  puts [format "%-48s %6d hold cells" $path [llength $holds]]
  if {$path eq $last} {
    set classes [dict create]
    foreach inst $holds {
      set class [chain_end $inst]
      regsub {^register file input .*} $class {register file input} class
      set net [input_net $inst]
      if {$net ne "" && [llength [$net getBTerms]] > 0} {
        set class "$class, from an input port"
      }
      dict incr classes $class
    }
    foreach class [lsort [dict keys $classes]] {
      puts [format "  %-46s %6d" $class [dict get $classes $class]]
    }
  }
  odb::dbDatabase_destroy $database
}
