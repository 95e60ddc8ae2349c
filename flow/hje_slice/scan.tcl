# hje_slice scan: swap every flop for its scan twin and stitch four chains by location

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/checks.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/global_place.odb
source flow/hje_slice/settings.tcl
read_platform_libraries slow $slice_macros
read_sdc_strict $::env(FUNC_SDC)

set db [ord::get_db]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc net_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Swap
#
# SDFH has the same clock, data and inverted output as DFFHQN. odb's swapMaster
# refuses a master with more pins (ODB-0045), so each flop is replaced by a new
# instance that takes over its name, place and nets.
proc replace_flop {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  $scan_inst setOrient [$inst getOrient]
  $scan_inst setLocation {*}[$inst getLocation]
  $scan_inst setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  return $scan_inst
}

set scan_flops {}
set others {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(SL|L|R)$} $name -> drive vt]} {
    lappend scan_flops [replace_flop $inst [find_master SDFH${drive}_ASAP7_75t_${vt}]]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    lappend others [$inst getName]
  }
}
if {[llength $others] > 0} {
  error "registers without a scan twin: $others"
}
puts "scan: [llength $scan_flops] flops swapped"

# Chains
#
# The flops are cut into four bands by height, one chain each, so every chain starts
# and ends near the scan pins on the west edge. Inside a band the chain runs east and
# west in strips a few rows high.
set strip_height 5.4
set chains 4
set scan_enable [net_of_port scan_en]

set ordered {}
foreach inst $scan_flops {
  lassign [$inst getLocation] x y
  lappend ordered [list $inst $x $y]
}
set ordered [lsort -real -index 2 $ordered]
set per_chain [expr {int(ceil([llength $ordered] / double($chains)))}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set band_low [lindex $band 0 2]
  set band_high [lindex $band end 2]
  set strips [expr {max(2, 2 * int(round(($band_high - $band_low) / $dbu / (2 * $strip_height))))}]
  set strip_size [expr {int(ceil([llength $band] / double($strips)))}]
  set sequence {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $band [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
    set direction [expr {$strip % 2 == 0 ? "-increasing" : "-decreasing"}]
    lappend sequence {*}[lsort -integer $direction -index 1 $members]
  }

  set previous [net_of_port scan_in\[$chain\]]
  foreach item $sequence {
    set inst [lindex $item 0]
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The chain's last output takes over the scan output port from the tie cell that
  # held it at zero.
  set port [[ord::get_db_block] findBTerm scan_out\[$chain\]]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $chain has [llength $sequence] flops in $strips strips"
}

# Chain trace
#
# Each chain is walked from its scan input to its scan output through SI and QN, and
# must hold every flop exactly once.
set visited 0
set chain_summary {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [net_of_port scan_in\[$chain\]]
  set length 0
  set wire 0.0
  set previous_location {}
  while {1} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[lsearch -exact $ports "scan_out\[$chain\]"] >= 0} break
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1 || $length > [llength $scan_flops]} {
      error "chain $chain breaks after $length flops at net [$net getName]"
    }
    set location [[lindex $next 0] getLocation]
    if {$previous_location ne ""} {
      set wire [expr {$wire + (abs([lindex $location 0] - [lindex $previous_location 0])
        + abs([lindex $location 1] - [lindex $previous_location 1])) / double($dbu)}]
    }
    set previous_location $location
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  lappend chain_summary [format "scan_chain_%d flops %d length_um %.0f" $chain $length $wire]
  incr visited $length
}
if {$visited != [llength $scan_flops]} {
  error "the chains hold $visited of [llength $scan_flops] flops"
}

global_connect

write_db $build_dir/scan.odb
write_stage_report scan $build_dir/scan.rpt
set report [open $build_dir/scan.rpt a]
puts $report [join $chain_summary "\n"]
close $report
