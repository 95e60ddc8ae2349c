# Checks a database of the top: no instance may reach into a slice's L body
read_db $::env(OUTLINE_DB)
source flow/hje_top/geometry.tcl
check_slice_outlines
