# hje_slice design repair, detailed placement and the placed timing report

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/checks.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/scan.odb
source flow/hje_slice/settings.tcl
read_platform_libraries slow $slice_macros
read_sdc_strict $::env(FUNC_SDC)
set_platform_rc
set_dont_use $dont_use_cells

# Scan output buffers
#
# Each scan_out port gets a buffer beside the chain's last flop, so that the port
# is driven by a buffer and the flop's output carries no port load.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_out* $name]} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "$name has no driver"
  }
  lassign [$driver getAvgXY] found x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffer]
  $bterm disconnect
  $bterm connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}
global_connect

# Repair and legalize
#
# Repair leaves a net under case analysis alone, so scan_en is freed while repair
# runs: it then gets a buffer tree for its slew at every flop and clock gate. The
# functional constraints hold it low again afterwards.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_macros
check_supplies

write_db $build_dir/place.odb

# Placed timing at the slow corner
#
# The SDC brings the sign-off derates: 5% on cells and nets, and 10% on the
# fakerams, whose views are typical-only.
write_stage_report place $build_dir/place.rpt 20

# Directory address path
#
# The bucket index change later lands on the path from the key register to the
# directory's address pins, which must keep 250 ps of slack. The report gives the
# worst path into those pins and the worst one that starts at the key register.
set address_pins [get_pins -of_objects [get_cells *u_directory*] -filter "name =~ addr_in*"]
set address_slack [tcl::mathfunc::min {*}[lmap pin $address_pins {get_property $pin slack_max}]]
set key_registers [get_cells -quiet $key_register_pattern]
if {[llength $key_registers] == 0} {
  error "no register matches $key_register_pattern"
}
set key_path [lindex [find_timing_paths -from $key_registers -to $address_pins -path_delay max] 0]
if {$key_path eq ""} {
  error "no timed path from the key register to the directory address"
}
set report [open $build_dir/place.rpt a]
puts $report [format "\ndirectory_address_slack_ps %.1f" $address_slack]
puts $report [format "key_to_directory_address_slack_ps %.1f" [get_property $key_path slack]]
close $report
report_checks -to $address_pins -path_delay max -fields {fanout} -digits 1 >> $build_dir/place.rpt
report_checks -from $key_registers -to $address_pins -path_delay max -fields {fanout} -digits 1 \
  >> $build_dir/place.rpt

# ECO room
set eco_density [region_density [eco_region]]
set report [open $build_dir/place.rpt a]
puts $report [format "eco_region_um %s" [lmap value [eco_region] {format %.2f $value}]]
puts $report [format "eco_region_density_pct %.1f" $eco_density]
close $report
if {$eco_density >= 50} {
  error [format "the ECO room beside the directory is %.1f%% full" $eco_density]
}

# Picture
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $build_dir/place.png
