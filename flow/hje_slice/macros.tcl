# hje_slice macro placement

source flow/common/platform.tcl
source flow/common/report.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/floorplan.odb
source flow/hje_slice/settings.tcl

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# A macro's M4 pins sit on M4 tracks when its origin is a multiple of 2.16 um in R0
# and MY, and 1.08 um off that grid in MX and R180. Stacking alternate orientations
# lets two macros stand 0.12 um apart instead of 1.2 um.
proc macro_y {target orientation} {
  global y_grid
  set offset [expr {$orientation in {MX R180} ? $y_grid / 2.0 : 0.0}]
  return [expr {floor(($target - $offset) / $y_grid + 1e-6) * $y_grid + $offset}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "macro %-32s %-6s %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]

# Entry banks
#
# Banks 0 and 1 form the west column and face east, banks 2 and 3 the east column and
# face west. Each column hangs from the core's top edge.
lassign [macro_size [find_macro *u_entry_bank0*]] entry_width entry_height
set east_x [expr {floor(($core_right - $entry_width) / $x_grid) * $x_grid}]
set west_x [expr {floor(($east_x - $read_channel_width - $entry_width) / $x_grid) * $x_grid}]
set upper_y [macro_y [expr {$core_top - $entry_height}] MX]
set lower_y [macro_y [expr {$upper_y - $entry_height}] R0]
place [find_macro *u_entry_bank0*] $west_x $upper_y R180
place [find_macro *u_entry_bank1*] $west_x $lower_y MY
place [find_macro *u_entry_bank2*] $east_x $upper_y MX
place [find_macro *u_entry_bank3*] $east_x $lower_y R0

# Link banks
lassign [macro_size [find_macro *u_link_bank0*]] link_width link_height
set link_x [expr {floor(($west_x - $back_to_back_gap - $link_width) / $x_grid) * $x_grid}]
set top $core_top
foreach bank {0 1 2 3} orientation {MX R0 MX R0} {
  set y [macro_y [expr {$top - $link_height}] $orientation]
  place [find_macro *u_link_bank${bank}*] $link_x $y $orientation
  set top $y
}

# Directory
#
# Its pins face west, to the key register and the bucket index.
lassign [macro_size [find_macro *u_directory*]] directory_width directory_height
set directory_x [expr {floor(($link_x - $directory_passage - $directory_width) / $x_grid) * $x_grid}]
set directory_y [expr {ceil($core_margin / $y_grid) * $y_grid}]
place [find_macro *u_directory*] $directory_x $directory_y R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

write_db $build_dir/macros.odb
write_stage_report macros $build_dir/macros.rpt
