# Plants a placement fault in a copy of a top database: a standard cell moved onto
# another (PLANT=cell) or onto a result FIFO macro (PLANT=fifo)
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
  set box [$target getBBox]
  set x [expr {($box xMin) + ([$box dx] / 2) / [$site getWidth] * [$site getWidth]}]
  set y [expr {($box yMin) + ([$box dy] / 2) / [$site getHeight] * [$site getHeight]}]
  $moved setLocation $x $y
  puts "plant: [$moved getName] moved onto [$target getName]"
} else {
  error "PLANT is cell or fifo, not $plant"
}

write_db $::env(PLANT_DB)
