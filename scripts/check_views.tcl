# Hand-off views against the plan and the block's own timing, one step and corner a session

source [file join [file dirname [info script]] .. flow lib common.tcl]
set step $::env(STEP)
set views_dir $::env(VIEWS_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set KIT $::env(KIT)
source $::env(CONSTRAINTS_DIR)/kit_$KIT.tcl

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  set name [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? "$::step $::env(CORNER)" : $::step}]
  puts "views check $name: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# Port groups with the clock and the budgets of the functional constraints; the reset ports are
# asynchronous and have only a wire bound, so they are left out.
set core_scan [lmap bit {0 1 2 3 4 5 6} { string cat "scan_in\[" $bit "\]" }]
set core_scan_out [lmap bit {0 1 2 3 4 5 6} { string cat "scan_out\[" $bit "\]" }]
set port_groups [list \
  hits            input  clk     {hit_*}           $hit_input_delay \
  candidates      output clk     {cand_*}          $cand_output_delay \
  axi-inputs      input  cfg_clk {s_axi_*}         $axi_delay \
  axi-outputs     output cfg_clk {s_axi_*}         $axi_delay \
  core-scan-in    input  clk     $core_scan        [expr {$clk_period / 2}] \
  core-scan-out   output clk     $core_scan_out    [expr {$clk_period / 2}] \
  config-scan-in  input  cfg_clk {scan_in[7]}      [expr {$cfg_clk_period / 2}] \
  config-scan-out output cfg_clk {scan_out[7]}     [expr {$cfg_clk_period / 2}]]

proc group_ports {direction patterns} {
  get_ports -quiet -filter "direction == $direction" $patterns
}

# Worst setup and hold slack of the paths from a group's inputs or to its outputs.
proc group_slacks {direction ports} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    lappend slacks $worst
  }
  return $slacks
}

set unit [expr {$KIT eq "asap7" ? "ps" : "ns"}]

# abstract
# The outline, pin edges and layers, supply pins and obstructions of the LEF against the floorplan.
if {$step eq "abstract"} {
  read_lef $tech_lef
  read_lef $views_dir/gadwall_htf.lef
  set master [[ord::get_db] findMaster gadwall_htf]
  if {$master eq "NULL"} {
    verdict abstract 0 "no macro gadwall_htf in $views_dir/gadwall_htf.lef"
    finish
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # planned outline, as the floorplan rounds it
  lassign $die_size die_x die_y
  set notch_x [expr {$die_x - round($notch_width_share * $die_x / $outline_step_x) * $outline_step_x}]
  set notch_y [expr {$die_y - round($notch_height_share * $die_y / $row_height) * $row_height}]
  lassign [lmap value [list $die_x $die_y $notch_x $notch_y] { expr {round($value * $dbu)} }] width height notch_x notch_y
  set notch [list $notch_x $notch_y $width $height]
  set outline [list [list 0 0 $notch_x $height] [list $notch_x 0 $width $notch_y]]
  verdict outline [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
    [format "size %.3f x %.3f um, planned %.3f x %.3f um with the notch from (%.3f, %.3f)" \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
      $die_x $die_y [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}]]

  # signal pins on their planned edges and layers
  set edge_rules [list \
    west  {hit_*} \
    east  {cand_*} \
    south {s_axi_* clk cfg_clk rst_n cfg_rst_n scan_*}]
  array set layer_of [list west [dict get $pin_layers horizontal] east [dict get $pin_layers horizontal] \
    south [dict get $pin_layers vertical]]
  set supply_boxes {}
  set pin_boxes {}
  foreach {edge patterns} $edge_rules { set placed($edge) 0; set misplaced($edge) {} }
  set unplanned {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend boxes [list [[$box getTechLayer] getName] [box_of $box]] }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict lappend supply_boxes $name {*}$boxes
      continue
    }
    set edge ""
    foreach {candidate patterns} $edge_rules { if {[matches_any $name $patterns]} { set edge $candidate; break } }
    if {$edge eq ""} { lappend unplanned $name; continue }
    set ok [expr {[llength $boxes] > 0}]
    foreach item $boxes {
      lassign $item layer box
      dict lappend pin_boxes $layer $box
      lassign $box x0 y0 x1 y1
      switch $edge {
        west  { set on_edge [expr {$x0 == 0}] }
        east  { set on_edge [expr {$x1 == $width && $y1 <= $notch_y}] }
        south { set on_edge [expr {$y0 == 0}] }
      }
      if {!$on_edge || $layer ne $layer_of($edge)} { set ok 0 }
    }
    if {$ok} { incr placed($edge) } else { lappend misplaced($edge) $name }
  }
  verdict pins-planned [expr {![llength $unplanned]}] \
    [expr {[llength $unplanned] ? "pins with no planned edge: [join $unplanned {, }]" : "every signal pin has a planned edge"}]
  foreach {edge patterns} $edge_rules {
    set where [expr {$edge eq "east" ? "east edge below the notch" : "$edge edge"}]
    verdict pins-$edge [expr {$placed($edge) > 0 && ![llength $misplaced($edge)]}] \
      [format "%d pins on the %s on %s%s" $placed($edge) $where $layer_of($edge) \
        [expr {[llength $misplaced($edge)] ? ", off it: [join [lrange $misplaced($edge) 0 9] {, }]" : ""}]]
  }

  # supply pins
  foreach net {VDD VSS} {
    set shapes [expr {[dict exists $supply_boxes $net] ? [dict get $supply_boxes $net] : {}}]
    set outside 0
    set layers {}
    foreach item $shapes {
      lassign $item layer box
      lappend layers $layer
      dict lappend pin_boxes $layer $box
      lassign $box x0 y0 x1 y1
      if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height || [overlaps $box $notch]} { incr outside }
    }
    set layers [lsort -unique $layers]
    verdict supply-$net [expr {[llength $shapes] > 0 && $layers eq [list $supply_pin_layer] && !$outside}] \
      [format "%d shapes on %s (planned %s), %d outside the L" [llength $shapes] \
        [expr {[llength $layers] ? [join $layers {, }] : "no layer"}] $supply_pin_layer $outside]
  }

  # obstructions
  # Every routing layer up to the supply pin layer is blocked over the L, nothing in the notch or
  # above that layer is blocked, and no obstruction covers a pin of its layer.
  set top_level [[[ord::get_db_tech] findLayer $supply_pin_layer] getRoutingLevel]
  set in_notch {}
  set above {}
  set over_pins {}
  set area {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    set name [$layer getName]
    set box [box_of $obstruction]
    if {[overlaps $box $notch]} { lappend in_notch $name }
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend above $name }
    if {[dict exists $pin_boxes $name]} {
      foreach pin [dict get $pin_boxes $name] { if {[overlaps $box $pin]} { lappend over_pins $name } }
    }
    if {[$layer getType] eq "ROUTING"} {
      lassign $box x0 y0 x1 y1
      dict incr area $name [expr {wide($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  verdict notch-free [expr {![llength $in_notch]}] \
    [expr {[llength $in_notch] ? "obstructions in the notch on [join [lsort -unique $in_notch] {, }]" : "no obstruction in the notch"}]
  verdict layers-above-free [expr {![llength $above]}] \
    [expr {[llength $above] ? "obstructions above $supply_pin_layer on [join [lsort -unique $above] {, }]" : "no obstruction above $supply_pin_layer"}]
  verdict pins-clear [expr {![llength $over_pins]}] \
    [expr {[llength $over_pins] ? "obstructions over pins on [join [lsort -unique $over_pins] {, }]" : "no obstruction covers a pin"}]
  set l_area [expr {wide($width) * $height - wide($width - $notch_x) * ($height - $notch_y)}]
  set thin {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} continue
    set name [$layer getName]
    set share [expr {[dict exists $area $name] ? double([dict get $area $name]) / $l_area : 0.0}]
    if {$share < 0.5} { lappend thin [format "%s %.0f%%" $name [expr {100 * $share}]] }
  }
  verdict layers-blocked [expr {![llength $thin]}] \
    [expr {[llength $thin] ? "routing layers left mostly open over the L: [join $thin {, }]" : "every routing layer to $supply_pin_layer is blocked over at least half of the L"}]
  finish
}

# block
# The block's own timing at one corner, on the final layout with the views' parasitics, as sign-off
# times it: the tree built, the port budgets counted from the register nearest the mean arrival.
set corner $::env(CORNER)
set figures_file $out_dir/block.$corner.tcl
if {$step eq "block"} {
  read_libraries $corner
  read_db $::env(FINAL_DIR)/gadwall_htf.odb
  set spef $views_dir/gadwall_htf.$corner.spef
  if {![file exists $spef]} {
    verdict block-$corner 0 "no parasitics $spef"
    finish
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_mode_constraints func
  set_propagated_clock [all_clocks]

  set figures [open $figures_file w]
  foreach clock {clk cfg_clk} {
    set pin [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
      verdict reference-$clock-$corner 0 "no rising arrival at [get_full_name $pin]"
      continue
    }
    puts $figures [list set reference($clock) [list $early $late [get_full_name $pin]]]
    puts [format "reference %s %s: %s, early %.3f %s, late %.3f %s" $clock $corner [get_full_name $pin] $early $unit $late $unit]
  }
  foreach {group direction clock patterns budget} $port_groups {
    set ports [group_ports $direction $patterns]
    lassign [group_slacks $direction $ports] setup hold
    puts $figures [list set block($group) [list $setup $hold]]
    puts [format "block %s %s: setup %s, hold %s %s" $corner $group $setup $hold $unit]
  }
  close $figures
  finish
}

# model
# One instance of the abstract and the corner's Liberty at a small top, with the block's port
# budgets moved by the reference register's arrival, since the model's clock pin has no tree ahead
# of it.
if {$step eq "model"} {
  if {![file exists $figures_file]} {
    verdict model-$corner 0 "no block figures $figures_file"
    finish
  }
  source $figures_file
  read_libraries $corner
  read_lef $views_dir/gadwall_htf.lef
  read_liberty $views_dir/gadwall_htf.$corner.lib
  set master [[ord::get_db] findMaster gadwall_htf]

  # top netlist
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$mterm getIoType]]
    if {![dict exists $widths $name] || [dict get $widths $name] < $bit + 1} { dict set widths $name [expr {$bit + 1}] }
  }
  set top_file $out_dir/top.v
  set verilog [open $top_file w]
  puts $verilog "module gadwall_top ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $verilog "  [dict get $directions $name] $range$name;"
  }
  puts $verilog "  gadwall_htf block ([join [lmap name [dict keys $widths] { string cat . $name ( $name ) }] {, }]);"
  puts $verilog "endmodule"
  close $verilog
  read_verilog $top_file
  link_design gadwall_top

  # constraints
  create_clock -name clk -period $clk_period [get_ports clk]
  create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
  set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
  set_propagated_clock [all_clocks]
  # The model's setup and hold checks already carry the block's 5% on-chip variation, but its
  # clock-to-output arcs do not, so the top derates cell delays as the block's SDC does.
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]
  set_load $port_load [all_outputs]
  foreach {group direction clock patterns budget} $port_groups {
    lassign $reference($clock) early late
    set ports [group_ports $direction $patterns]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
      set_input_delay -clock $clock -min $early $ports
    } else {
      set_output_delay -clock $clock -max [expr {$budget - $early}] $ports
      set_output_delay -clock $clock -min [expr {-$late}] $ports
    }
  }

  # Tolerance, as shares of the period of the port's clock
  # A model above the block would hide a miss at the top, so it may read at most 0.5% more slack,
  # which covers table interpolation and the lumped load of its clock pin. It may read up to 2%
  # less, the margin within which sign-off holds a slack to its recorded figure: the block credits
  # an output path with the common part of the launching and the reference register's clock
  # paths, which a model, with no tree ahead of its clock pin, can't share.
  set above_share 0.005
  set below_share 0.02
  set figures [open $out_dir/compare.$corner.tsv w]
  foreach {group direction clock patterns budget} $port_groups {
    set period [expr {$clock eq "clk" ? $clk_period : $cfg_clk_period}]
    set above [expr {$above_share * $period}]
    set below [expr {$below_share * $period}]
    set ports [group_ports $direction $patterns]
    foreach check {setup hold} model [group_slacks $direction $ports] block_slack $block($group) {
      if {$model eq "" || $block_slack eq ""} {
        verdict $check-$group-$corner 0 "no timed path in the [expr {$model eq "" ? "model" : "block"}]"
        continue
      }
      set difference [expr {$model - $block_slack}]
      puts $figures [join [list $corner $group $check $model $block_slack $difference -$below $above] \t]
      verdict $check-$group-$corner [expr {$difference <= $above && $difference >= -$below}] \
        [format "model %.3f %s, block %.3f %s, difference %+.3f %s (allowed -%.3f to +%.3f)" \
          $model $unit $block_slack $unit $difference $unit $below $above]
    }
  }
  close $figures
  finish
}

error "check_views: unknown step $step"
