# Power grid of the top level: M8 and M9 over the whole die, down to the cell rails and the macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# One grid for the whole die. M5 feeds the rails and the FIFO macros, M7 the slices.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# A pair of M8 straps runs along the channel between the slice rows, whose M5
# straps reach nothing else. At a 25 um pitch the thin M5 straps carried the
# notches' current too far, and the drop reached 8.2% (run top-routed-2).
set strap_pitch 12.5
set m8_offset [expr {fmod(($south_edge + $north_edge) / 2 - 2.4, $strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M5-to-M8 stacks keep at most eight rows of cuts: under the 2.0 um M8 straps
# the full arrays of 25 and 26 rows made M6 pads 1.926 um tall, beyond the deck's
# 0.64 um (M6.W.2, 657 markers), and the 26-row V7 arrays overran the M7 pads of
# the 25-row V6 arrays below them (V7.M7.EN.1, 120 markers; run top-routed-4).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: M6 supply straps under the M7 straps
define_pdn_grid -name slices -macro -cells hje_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# FIFO macros: M4 supply pins under M5 straps
# Each FIFO macro draws about 10 mA, so its pins get dense M5 straps of their own,
# tied straight to M8.
define_pdn_grid -name fifos -macro -cells fakeregfile_64x64 -voltage_domains CORE
add_pdn_stripe -grid fifos -layer M5 -width 0.312 -spacing 0.228 -pitch 1.08 -offset 0.3
add_pdn_connect -grid fifos -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid fifos -layers {M4 M5}

pdngen

# The M5 supply straps in each notch start at its first row's rail, not at the notch
# floor, where the result wires come down to the slice's M5 pins. Running down to
# the floor, past the rows' 0.7 um halo, their ends stood beside those wires: 13
# router markers, one a short, at the north notches' floor in run top-routed-4.
proc trim_straps_to_notch_rows {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set trimmed 0
  set removed_vias 0
  foreach slice [slice_instances] {
    lassign [slice_notch_rect $slice] nx1 ny1 nx2 ny2
    set x1 [ord::microns_to_dbu $nx1]
    set x2 [ord::microns_to_dbu $nx2]
    set floor [ord::microns_to_dbu $ny1]
    # the lowest row in the notch, and the lower edge of its bottom rail
    set first_row ""
    foreach row [$::block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $x1 - 1000 && [$box xMax] <= $x2 + 1000 && [$box yMin] >= $floor
          && ($first_row eq "" || [$box yMin] < $first_row)} {
        set first_row [$box yMin]
      }
    }
    if {$first_row eq ""} {
      error "no rows in the notch of [$slice getName]"
    }
    set start [expr {$first_row - [ord::microns_to_dbu 0.009]}]
    set zones {}
    foreach net_name {VDD VSS} {
      foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} {
            continue
          }
          if {[$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMin] < $floor || [$box yMin] >= $start} {
            continue
          }
          lassign [list [$box xMin] [$box xMax] [$box yMax] [$box getWireShapeType]] bx1 bx2 by2 shape
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $layer $bx1 $start $bx2 $by2 $shape
          lappend zones [list $swire $bx1 $bx2]
          incr trimmed
        }
      }
    }
    # vias wholly below the new start of each strap
    foreach zone $zones {
      lassign $zone swire bx1 bx2
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box xMax] > $bx1 && [$box xMin] < $bx2
            && [$box yMin] >= $floor && [$box yMax] <= $start} {
          odb::dbSBox_destroy $box
          incr removed_vias
        }
      }
    }
  }
  if {$trimmed == 0} {
    error "no $layer_name supply strap reaches below the first notch row"
  }
  puts "trimmed $trimmed $layer_name straps to the first notch rows, removed $removed_vias vias"
  return $trimmed
}

trim_straps_to_notch_rows M5
