# Plants a placement fault in a copy of a top database: a standard cell moved onto
# another (PLANT=cell) or onto a result FIFO macro (PLANT=fifo), or a FIFO macro
# moved half onto another (PLANT=macro)
read_db $::env(OUTLINE_DB)
source flow/hje_top/geometry.tcl
set plant $::env(PLANT)

# a logic cell, the first by name, so the plant is the same on every run
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$inst isPlaced] && ![string match "*TAP*" [$master getName]]
      && ![string match "FILLER*" [$master getName]] && ![string match "DECAP*" [$master getName]]} {
    lappend cells $inst
  }
}
set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
if {[llength $cells] < 2} {
  error "fewer than two logic cells to plant a fault with"
}
set moved [lindex $cells 0]

if {$plant eq "cell"} {
  set target [lindex $cells end]
  set box [$target getBBox]
  $moved setOrient [$target getOrient]
  $moved setLocation [$box xMin] [$box yMin]
  puts "plant: [$moved getName] moved onto [$target getName]"
} elseif {$plant eq "fifo"} {
  set target ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $fifo_master_name} {
      set target $inst
      break
    }
  }
  if {$target eq ""} {
    error "no $fifo_master_name instance to plant a fault on"
  }
  # on the rows' site grid, so that the overlap is the only fault
  set box [$target getBBox]
  set origin [[lindex [$block getRows] 0] getOrigin]
  set width [$site getWidth]
  set height [$site getHeight]
  set x [expr {[lindex $origin 0] + ([$box xMin] + [$box getDX] / 2 - [lindex $origin 0]) / $width * $width}]
  set y [expr {[lindex $origin 1] + ([$box yMin] + [$box getDY] / 2 - [lindex $origin 1]) / $height * $height}]
  $moved setLocation $x $y
  puts "plant: [$moved getName] moved onto [$target getName]"
} elseif {$plant eq "macro"} {
  set fifos {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $fifo_master_name} {
      lappend fifos $inst
    }
  }
  set fifos [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $fifos]
  if {[llength $fifos] < 2} {
    error "fewer than two $fifo_master_name instances to plant a fault with"
  }
  lassign $fifos moved target
  set box [$target getBBox]
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {[$box xMin] + [$box getDX] / 2}] [$box yMin]
  puts "plant: [$moved getName] moved half onto [$target getName]"
} else {
  error "PLANT is cell, fifo or macro, not $plant"
}

write_db $::env(PLANT_DB)
