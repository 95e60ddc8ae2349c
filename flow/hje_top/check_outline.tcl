# Checks a database of the top: no instance may reach into a slice's L body, and
# with the slices read as cover cells every cell sits legally on the rows
read_db $::env(OUTLINE_DB)
source flow/hje_top/geometry.tcl
check_slice_outlines
with_slices_as_cover {
  check_placement -verbose
}
puts "outline: check_placement passes with the slices as cover cells"
