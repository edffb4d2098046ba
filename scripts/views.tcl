# Hand-off views of the final layout, one kind a session: the abstract, a mode's SDC, or a corner's SPEF and Liberty

source [file join [file dirname [info script]] .. flow lib common.tcl]
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
file mkdir $views_dir

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $slow_corner}]
read_libraries $corner
read_db $final_dir/gadwall_htf.odb

# abstract
if {$view eq "lef"} {
  write_abstract_lef $views_dir/gadwall_htf.lef
  puts "views: abstract written"
}

# mode constraints, as the routed block is timed
if {$view eq "sdc"} {
  set mode $::env(MODE)
  read_mode_constraints $mode
  set_propagated_clock [all_clocks]
  write_sdc $views_dir/gadwall_htf.$mode.sdc
  puts "views: $mode constraints written"
}

# parasitics and timing model of one corner
if {$view eq "timing"} {
  # The platform's rules hold one process corner, so every corner's SPEF carries the same wires.
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $views_dir/gadwall_htf.$corner.spef
  read_spef $views_dir/gadwall_htf.$corner.spef

  # The model is timed from a copy of the functional SDC without set_driving_cell. Otherwise the
  # port driver's delay would sit in every arc, and the top would count it a second time.
  set sdc [open $::env(CONSTRAINTS_DIR)/func.sdc]
  set text [read $sdc]
  close $sdc
  set undriven [regsub -all -line {^\s*set_driving_cell\M.*$} $text ""]
  if {$undriven eq $text} { error "views: the functional SDC has no set_driving_cell line to leave out" }
  set undriven_file $::env(WORK_DIR)/func_undriven.$corner.sdc
  file mkdir $::env(WORK_DIR)
  set sdc [open $undriven_file w]
  puts -nonewline $sdc $undriven
  close $sdc

  set KIT $::env(KIT)
  read_sdc $undriven_file
  source $rc_script
  set_propagated_clock [all_clocks]
  write_timing_model -library_name gadwall_htf_$corner -cell_name gadwall_htf $views_dir/gadwall_htf.$corner.lib
  puts "views: $corner parasitics and timing model written"
}
