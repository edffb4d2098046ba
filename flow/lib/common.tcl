# Settings and procs shared by the layout stages and the floorplan check

set level $::env(LEVEL)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_dir [file dirname $flow_dir]
set block_dir $flow_dir/$level
source $flow_dir/lib/design.tcl
source $block_dir/setup.tcl
# Scripts that read the kit's figures directly take the level's clock grade with them.
set GRADE $grade

proc read_libraries {corner} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach library $::libraries($corner) { read_liberty $library }
}

# Slow and fast corners in one session, for the stages that repair hold.
proc read_timing_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  define_corners $::slow_corner $::fast_corner
  foreach corner [list $::slow_corner $::fast_corner] {
    foreach library $::libraries($corner) { read_liberty -corner $corner $library }
  }
}

# The mode SDC takes the kit's numbers from KIT, as in sign-off.
proc read_mode_constraints {mode} {
  set ::KIT $::env(KIT)
  set ::GRADE $::grade
  read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
  source $::rc_script
}

# From the stitch stage on, the flow times the functional SDC with scan_en left free. Scan data
# paths then get hold repair as in shift mode, and the gated banks stay timed, which a clock gate
# with its test enable held at 1 would stop. scan_en itself has no input delay, so it starts no path.
proc read_flow_constraints {} {
  read_mode_constraints func
  unset_case_analysis [get_ports scan_en]
}

proc save_stage {folder} {
  file mkdir $folder
  write_db $folder/gadwall_htf.odb
  write_def $folder/gadwall_htf.def
  write_verilog $folder/gadwall_htf.v
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Core L from the rows, in microns: its box and the inner corner of the notch.
proc core_outline {} {
  set rows [[ord::get_db_block] getRows]
  set boxes [lmap row $rows { $row getBBox }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set notch_x $x1
  set notch_y $y1
  foreach box $boxes {
    if {[$box xMax] < $x1} {
      set notch_x [expr {min($notch_x, [$box xMax])}]
      set notch_y [expr {min($notch_y, [$box yMin])}]
    }
  }
  lmap value [list $x0 $y0 $x1 $y1 $notch_x $notch_y] { microns $value }
}

# Names in the database escape their brackets; patterns are written without.
proc matches_any {name patterns} {
  set name [string map {\\ ""} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Markers in a router's report; the global router writes none when nothing is congested.
proc count_markers {report} {
  if {![file exists $report]} { return 0 }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $file
  return $count
}

# The router's own rule check of the whole design, as a count of its markers.
proc count_rule_faults {report} {
  file delete $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} { error "route: the rule check wrote no report" }
  count_markers $report
}

# Routed checks of the route and ECO stages: antennas and the router's own rules, after fill.
proc routed_checks {folder} {
  set antennas [check_antennas -report_file $folder/antenna.rpt]
  set rules [count_rule_faults $folder/drc_final.rpt]
  puts "route: $antennas antenna faults, $rules router rule faults after fill"
  return [expr {$antennas + $rules}]
}

# Extracted wires for the timer, which takes them only through a SPEF file.
# A kit whose rules hold one process corner while sign-off extracts maximum and minimum RC gets
# each timing corner's capacitance scaled as sign-off's (extraction_scale, by flow corner).
proc time_extracted {folder} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $folder/gadwall_htf.spef
  # A session with one corner loaded takes the wires as extracted.
  set scenes [lmap scene [sta::scenes] { $scene name }]
  if {![info exists ::extraction_scale] || [llength [lmap {corner scale} $::extraction_scale {
      expr {$corner in $scenes ? [continue] : $corner} }]]} {
    read_spef $folder/gadwall_htf.spef
    return
  }
  set channel [open $folder/gadwall_htf.spef]
  set text [read $channel]
  close $channel
  foreach {corner scale} $::extraction_scale {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "extraction: the SPEF has no C_UNIT line of 1 PF"
    }
    set channel [open $folder/gadwall_htf.$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    unset scaled
    read_spef -corner $corner $folder/gadwall_htf.$corner.spef
  }
}

# Counts of the ends and pins that miss: setup and hold slack under the repairs' margins, slew,
# capacitance and fanout limits.
proc timing_misses {} {
  set setup [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::setup_margin]]
  set hold [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::hold_margin]]
  dict create setup $setup hold $hold slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]
}

# buffer, inverter or other, from the cell's Liberty
proc cell_kind {master} {
  set name [$master getName]
  if {![info exists ::cell_kinds($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::cell_kinds($name) [expr {$cell eq "" ? "other" : [$cell is_inverter] ? "inverter" : [$cell is_buffer] ? "buffer" : "other"}]
  }
  return $::cell_kinds($name)
}

# A tie cell has one signal pin, its output.
proc is_tie_cell {master} {
  set directions [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getIoType]}
  }]
  expr {$directions eq "OUTPUT"}
}

# Latency and skew of each clock at each corner, into the log and clocks.rpt.
proc report_clocks {folder} {
  set out [open $folder/clocks.rpt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    with_output_to_variable latency { report_clock_latency -scenes $corner -digits 3 }
    with_output_to_variable skew { report_clock_skew -scenes $corner -digits 3 }
    puts $out "Corner $corner\n$latency\n$skew"
    foreach line [split "$latency\n$skew" \n] {
      if {[string trim $line] ne ""} { puts "clocks: $corner $line" }
    }
  }
  close $out
}

# Placed figures: slack by clock and by pipeline stage, threshold-voltage share and utilization.
# Full paths of each stage go to timing.rpt in the stage's folder.
proc report_layout {folder} {
  set unit [expr {[sta::unit_scale time] < 1e-10 ? "ps" : "ns"}]
  set block [ord::get_db_block]

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [lindex [find_timing_paths -path_group $name -path_delay max -group_path_count 1] 0]
    set failing [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach end $failing { set total [expr {$total + [get_property $end slack]}] }
    puts [format "timing: clock %-8s WNS %8.3f %s  TNS %10.3f %s  failing ends %d" \
      $name [get_property $worst slack] $unit $total $unit [llength $failing]]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set worst [lindex [find_timing_paths -path_group $name -path_delay min -group_path_count 1] 0]
      set failing [find_timing_paths -path_group $name -path_delay min -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach end $failing { set total [expr {$total + [get_property $end slack]}] }
      puts [format "timing: clock %-8s hold WNS %8.3f %s  TNS %10.3f %s  failing ends %d" \
        $name [get_property $worst slack] $unit $total $unit [llength $failing]]
    }
  }

  set registers [all_registers -cells]
  set paths [open $folder/timing.rpt w]
  foreach {stage patterns} $::pipeline_stages {
    set ends {}
    foreach register $registers {
      if {[matches_any [get_name $register] $patterns]} { lappend ends $register }
    }
    if {![llength $ends]} {
      puts "timing: stage \"$stage\" has no registers"
      continue
    }
    set path [lindex [find_timing_paths -to $ends -path_delay max -sort_by_slack -group_path_count 1] 0]
    puts [format "timing: stage %-20s slack %8.3f %s  from %s to %s" "\"$stage\"" [get_property $path slack] $unit \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $paths "Stage $stage"
    with_output_to_variable text { report_checks -to $ends -path_delay max -fields {fanout capacitance slew} -digits 3 }
    puts $paths $text
  }
  close $paths

  set cells 0
  set slvt 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] in {CORE_WELLTAP CORE_ENDCAP ENDCAP}} continue
    incr cells
    if {[info exists ::slvt_pattern] && [string match $::slvt_pattern [$master getName]]} { incr slvt }
  }
  lassign [core_outline] x0 y0 x1 y1 notch_x notch_y
  set core_area [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $notch_x) * ($y1 - $notch_y)}]
  puts [format "cells: %d logic cells, %.1f um2 with taps, utilization %.1f%% of the core L (%.1f um2)" \
    $cells $cell_area [expr {100 * $cell_area / $core_area}] $core_area]
  if {[info exists ::slvt_pattern]} {
    puts [format "cells: SLVT %d of %d, %.1f%% (limit %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] \
      [expr {100 * $::slvt_max_share}]]
  }
}
