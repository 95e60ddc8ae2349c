# Port slacks of one hand-off view folder in a bare sta: its netlist, SPEF and standalone SDC

source flow/common/platform.tcl
source scripts/port_slacks.tcl

# Every message of a step but the expected ones stops the session.
proc quiet {step allowed script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set messages [sta::redirect_string_end]
  if {$failed} {
    error "$step: $message"
  }
  foreach line [split [string trim $messages] \n] {
    if {$line eq ""} continue
    set known 0
    foreach pattern $allowed {
      if {[regexp $pattern $line]} {
        set known 1
        break
      }
    }
    if {!$known} {
      error "$step: $line"
    }
  }
}

proc readable {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  return $path
}

# read_platform_libraries is written for openroad, whose message command has a name of its own.
proc suppress_message {tool id} {
  suppress_msg $id
}

set view_dir $::env(VIEW_DIR)
set design [regsub {_eco$} [file tail $view_dir] ""]
set corner $::env(CORNER)
set macros [dict get {hje_slice {fakeram_256x128 fakeram_256x64 fakeram7_256x32} hje_top {fakeregfile_64x64}} $design]

# Liberty
read_platform_libraries $corner $macros
if {$design eq "hje_top"} {
  set slice_views $::env(SLICE_VIEW_DIR)
  if {$corner eq "fast"} {
    read_liberty -max [readable $slice_views/hje_slice_fast.lib]
    read_liberty -min [readable $slice_views/hje_slice_fast_early.lib]
  } else {
    read_liberty [readable $slice_views/hje_slice_$corner.lib]
  }
}

# netlist and parasitics
# The tap, fill and decap cells have no Liberty view and stay black boxes.
read_verilog [readable $view_dir/final.v]
quiet link {{^Warning 198: .* module (TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_(L|R|SL) not found\.}} {
  link_design $design
}
quiet read_spef {} {
  read_spef [readable $view_dir/final.spef]
}

set view_sdc [readable $::env(VIEW_SDC)]
quiet read_sdc {} {
  read_sdc $view_sdc
}

write_port_slacks $::env(PORT_SLACKS)
puts "view sdc: port slacks of $view_sdc at $corner in $::env(PORT_SLACKS)"
