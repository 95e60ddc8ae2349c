# Reading of the kit libraries, netlists, parasitics and constraints, shared by the flat sessions

# kit libraries
#
# The kit's clock gate gives its falling output arc a condition that holds whenever the
# gate is open. With scan_en held high that condition disables the default arc, and no
# rising edge passes the gate. We read the sequential libraries with that condition
# taken off, which leaves the arc unconditional.
proc read_mended {path} {
  global mended_dir
  set file [open $path]
  set text [read $file]
  close $file
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    error "[file tail $path] holds no clock gate arc to mend"
  }
  file mkdir $mended_dir
  set copy $mended_dir/[file tail $path]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
}

proc read_kit_libraries {kit_corner} {
  global library_dir
  suppress_msg 1212
  foreach vt {R L SL} {
    foreach library [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
        OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz] {
      read_liberty $library_dir/asap7sc7p5t_$library
    }
    read_mended $library_dir/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
  }

  # The macro views are typical only, so every corner reads the same ones.
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $library_dir/$macro.lib
  }
}

# netlists
#
# The slices link to the cell hje_slice, from the slice netlist when it was read and
# from the slice's Liberty views otherwise.
proc link_top {slice_cell_kind} {
  global slices
  if {![link_design -no_black_boxes hje_top]} {
    error "hje_top does not link, see the warnings above"
  }
  foreach slice $slices {
    set instance [sta::find_instance $slice]
    if {$instance eq "NULL" || $instance eq ""} {
      error "$slice is not in the top netlist"
    }
    if {[get_name [$instance cell]] ne "hje_slice"
        || ($slice_cell_kind eq "netlist" && [$instance is_leaf])
        || ($slice_cell_kind eq "liberty" && ![$instance is_leaf])} {
      error "$slice is not linked to the slice $slice_cell_kind"
    }
  }
}

# parasitics
#
# A flat layout may keep slashes in its names, and its SPEF then names another divider.
# The divider is set to the file's while it is read.
proc read_spef_file {file path} {
  set divider /
  set header [open $file]
  while {[gets $header text] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
      break
    }
    if {[string match "\*NAME_MAP*" $text] || [string match "\*D_NET*" $text]} {
      break
    }
  }
  close $header
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  sta::set_path_divider /
}

# The top's file goes first, and nothing is timed until the last slice is read. A slice's
# port net joins the network of the top net outside it, and a net reduced in between
# keeps its top part only.
proc read_parasitics {} {
  global top_spef slice_spef slices
  foreach {file path} [list $top_spef "" {*}[concat {*}[lmap slice $slices {list $slice_spef $slice}]]] {
    read_spef_file $file $path
  }
}

# constraints
#
# The SDC is read as sign-off reads it, with the tree built, so that its port budgets
# count from the mean arrival. It is sourced at global level, as a script would be.
proc read_constraints {sdc_file mode corner slice_memories} {
  global root
  set ::clock_tree_built 1
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get {SS slow FF fast} $corner]] {
    set ::$name $value
    set ::env($name) $value
  }
  cd $root
  uplevel #0 [list source $sdc_file]

  # The slice's SRAM views are typical only as well. The slice's own SDC derates them
  # by 10% each way and the top's SDC has no such cells, so we add the same derate.
  if {$slice_memories} {
    set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
    set_timing_derate -early -cell_delay 0.90 $memories
    set_timing_derate -late -cell_delay 1.10 $memories
  }

  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}
