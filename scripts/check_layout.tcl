# Layout targets that sign-off does not measure: SLVT share, utilization, tie cones, clock trees, grid currents

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join [file dirname [info script]] used_spares.tcl]
# An ECO level runs on its frozen level's settings under its own name.
set level_name [expr {[info exists ::env(LEVEL_NAME)] ? $::env(LEVEL_NAME) : $level}]
set final_dir $::env(FINAL_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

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

read_timing_libraries
read_db $final_dir/gadwall_htf.odb
set block [ord::get_db_block]

# SLVT share
# Fill, taps and end caps are no logic, so they count neither way.
set cells 0
set slvt 0
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {$type in {CORE_WELLTAP CORE_ENDCAP ENDCAP}} continue
  incr cells
  if {[info exists slvt_pattern] && [string match $slvt_pattern [$master getName]]} { incr slvt }
}
if {[info exists slvt_pattern]} {
  set share [expr {double($slvt) / $cells}]
  verdict slvt-share [expr {$share <= $slvt_max_share}] \
    [format "%d of %d cells SLVT, %.1f%% (limit %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_max_share}]]
}

# utilization
# Trees, repairs and ties grow the floorplan's 58%. The finished block may not fill the core L
# more densely than global placement was allowed to fill any bin of it.
lassign [core_outline] x0 y0 x1 y1 notch_x notch_y
set core_area [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $notch_x) * ($y1 - $notch_y)}]
set utilization [expr {$cell_area / $core_area}]
verdict utilization [expr {$utilization <= $place_density}] \
  [format "cells and taps %.1f um2 in a core L of %.1f um2, %.1f%% (limit %.0f%%, the placement density), spares %.1f um2 of it" \
    $cell_area $core_area [expr {100 * $utilization}] [expr {100 * $place_density}] $spare_area]

# tie cones
# Each tied pin takes its tie cell's output directly, so no buffer or inverter may carry the
# constant of a tie cell. A cell carries it when every signal input is driven by a tie cell or by
# another such cell. Logic that also takes a live input, such as the read multiplexer behind the
# release ties, carries data, and its buffers are repair's own. A constant output port keeps the
# buffer that synthesis gave it, since sign-off wants one at every port, so a buffer between a tie
# and its port alone is allowed. Spare cells are tied low with their outputs open, so a spare
# buffer or inverter whose output drives nothing is allowed too.
set spare_cells {spare_*}
proc stops_cone {master} {
  set name [$master getName]
  if {![info exists ::cone_stops($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::cone_stops($name) [expr {$cell eq "" || [get_property $cell is_sequential] || [get_property $cell is_clock_gate]}]
  }
  return $::cone_stops($name)
}

proc input_drivers {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    expr {$net eq "NULL" || [$net getFirstOutput] eq "NULL" ? "NULL" : [[$net getFirstOutput] getInst]}
  }
}

set constant {}
foreach inst [$block getInsts] {
  if {[is_tie_cell [$inst getMaster]]} { dict set constant $inst tie }
}
set ties [dict size $constant]
set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $constant $inst] || [stops_cone [$inst getMaster]]} continue
    set drivers [input_drivers $inst]
    if {![llength $drivers]} continue
    set fed 1
    foreach driver $drivers {
      if {$driver eq "NULL" || ![dict exists $constant $driver]} { set fed 0; break }
    }
    if {$fed} {
      dict set constant $inst cell
      set added 1
    }
  }
}

set port_buffers 0
set spare_ends 0
set behind {}
dict for {inst source} $constant {
  if {$source eq "tie" || [cell_kind [$inst getMaster]] eq "other"} continue
  set driven [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
  if {[matches_any [$inst getName] $spare_cells] && $driven eq "NULL"} {
    incr spare_ends
    continue
  }
  set driver [lindex [input_drivers $inst] 0]
  if {[dict get $constant $driver] eq "tie" && [llength $driven] == 1 && [lindex $driven 0] ne "NULL" \
      && [llength [[lindex $driven 0] getBTerms]] && [llength [[lindex $driven 0] getITerms]] == 1} {
    incr port_buffers
    continue
  }
  lappend behind [$inst getName]
}
set behind [lsort $behind]
verdict tie-cones [expr {![llength $behind]}] [expr {[llength $behind] \
  ? "[llength $behind] buffers and inverters behind $ties tie cells, such as [join [lrange $behind 0 4] {, }]" \
  : "$ties tie cells, no buffer or inverter behind them ($port_buffers buffers of constant output ports and $spare_ends open spare cells aside)"}]

# release ties
# Each bit of the release field has a tie cell of its own that drives one gate input and nothing
# else, so that a metal-only change can move that input to another tie.

# Constant of a tie cell from its Liberty, 0 or 1, or empty when the library gives none.
proc tie_value {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if {$pin eq ""} continue
    switch -- [get_property $pin function] {
      1 - 1'b1 { return 1 }
      0 - 1'b0 { return 0 }
    }
  }
  return ""
}

proc tie_load_count {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] { incr count [$load isInputSignal] }
    incr count [llength [[$iterm getNet] getBTerms]]
  }
  return $count
}

# Pins on each release tie's net in a written netlist, as lists of instance and pin by the tie's
# name, all names without their escapes
proc release_tie_loads {netlist} {
  set channel [open $netlist]
  set statements [split [string map [list ";\n" \x01] [read $channel]] \x01]
  close $channel
  set ties {}
  foreach statement $statements {
    if {[regexp {^\s*\S+\s+\\?(\S*release_tie\S*)\s+\(\s*\.\w+\(\s*(\\?\S+?)\s*\)\s*\)$} $statement -> name net]} {
      dict set ties $net $name
    }
  }
  if {[dict size $ties] != 8} { error "[dict size $ties] release ties, not 8" }
  set pattern "\\.(\\w+)\\(\\s*([join [lmap net [dict keys $ties] { regsub -all {\W} $net {\\&} }] |])\\s*\\)"
  set loads {}
  foreach statement $statements {
    if {![regexp {^\s*\S+\s+\\?(\S+)\s*\(} $statement -> name]} continue
    foreach {match pin net} [regexp -all -inline $pattern $statement] {
      set tie [dict get $ties $net]
      if {$name ne $tie} { dict lappend loads $tie [list $name $pin] }
    }
  }
  return $loads
}

set faults {}
set release_ties 0
if {$level_name eq $level} {
  foreach inst [$block getInsts] {
    if {![string match *release_tie* [$inst getName]]} continue
    incr release_ties
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set loads [expr {$output eq "" || [$output getNet] eq "NULL" ? {} : [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]}]
    if {![is_tie_cell [$inst getMaster]]} {
      lappend faults "[$inst getName] is no tie cell"
    } elseif {[llength $loads] != 1} {
      lappend faults "[$inst getName] drives [llength $loads] pins"
    } elseif {[cell_kind [[[lindex $loads 0] getInst] getMaster]] ne "other"} {
      lappend faults "[$inst getName] drives a buffer or inverter"
    }
  }
  if {$release_ties != 8} { lappend faults "$release_ties release ties, not 8" }
  verdict release-ties [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] \
    : "8 release ties, each driving one gate input"}]
} else {
  # On an ECO level a bit may instead leave its own tie open and take its gate input from a spare
  # tie of the other value, which the patch must list. The bit's gate input is the pin that its
  # own tie drives in the frozen level's final netlist, and the value that the bit must read
  # comes from the release defines of the ECO level's design file.
  set release {}
  foreach define [split [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}]] {
    if {[regexp {^GADWALL_ID_(MAJOR|MINOR)=(\d+)$} $define -> field number]} { dict set release $field $number }
  }
  if {[dict size $release] != 2} {
    lappend faults "the design file's defines give no release (RTL_DEFINES)"
  }
  if {[catch {read_used_spares $level_name} used]} {
    lappend faults $used
  }
  set netlist [expr {[info exists ::env(FROZEN_DIR)] ? "$::env(FROZEN_DIR)/gadwall_htf.v" : ""}]
  if {![file exists $netlist]} {
    lappend faults "no final netlist of the frozen level $level (FROZEN_DIR)"
  } elseif {[catch {release_tie_loads $netlist} frozen_loads]} {
    lappend faults "frozen netlist $netlist: $frozen_loads"
  }

  if {![llength $faults]} {
    set value [expr {[dict get $release MAJOR] << 4 | [dict get $release MINOR]}]
    set instances {}
    foreach inst [$block getInsts] { dict set instances [string map {\\ ""} [$inst getName]] $inst }
    set moved {}
    foreach inst [$block getInsts] {
      if {![string match *release_tie* [$inst getName]]} continue
      incr release_ties
      set name [string map {\\ ""} [$inst getName]]
      if {![regexp {release_tie\[(\d+)\]} $name -> bit] || ![is_tie_cell [$inst getMaster]] || [tie_value $inst] eq ""} {
        lappend faults "$name is no tie cell of a release bit"
        continue
      }
      set frozen_pins [expr {[dict exists $frozen_loads $name] ? [dict get $frozen_loads $name] : {}}]
      if {[llength $frozen_pins] != 1} {
        lappend faults "$name drives [llength $frozen_pins] pins in the frozen netlist"
        continue
      }
      lassign [lindex $frozen_pins 0] gate_name pin_name
      set gate [expr {[dict exists $instances $gate_name] ? [dict get $instances $gate_name] : "NULL"}]
      set input [expr {$gate eq "NULL" ? "NULL" : [$gate findITerm $pin_name]}]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      if {$net eq "NULL"} {
        lappend faults "bit $bit's gate input $gate_name/$pin_name is missing or open"
        continue
      }
      if {[cell_kind [$gate getMaster]] ne "other"} {
        lappend faults "bit $bit's gate input is on a buffer or inverter ($gate_name)"
      }
      set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      set tie_loads [tie_load_count $inst]
      if {[llength $drivers] != 1} {
        lappend faults "bit $bit's gate input $gate_name/$pin_name has [llength $drivers] drivers"
        continue
      }
      set driver [lindex $drivers 0]
      set driver_name [$driver getName]
      if {$driver eq $inst} {
        set bit_value [tie_value $inst]
        if {$tie_loads != 1} { lappend faults "$name drives $tie_loads pins" }
      } elseif {[regexp {^spare_\w+_tie(hi|lo)\d+$} $driver_name] && [is_tie_cell [$driver getMaster]]} {
        set bit_value [tie_value $driver]
        if {$bit_value eq [tie_value $inst]} {
          lappend faults "bit $bit is on spare tie $driver_name, of the same value as its own tie"
        }
        if {$driver_name ni $used} {
          lappend faults "spare tie $driver_name of bit $bit is not in the patch's list of used spares"
        }
        if {[llength $loads] != 1} { lappend faults "spare tie $driver_name of bit $bit drives [llength $loads] pins" }
        if {$tie_loads} {
          lappend faults "$name is not open after bit $bit moved to $driver_name ([expr {$tie_loads == 1 ? "one load" : "$tie_loads loads"}])"
        }
        lappend moved "bit $bit on $driver_name"
      } else {
        lappend faults "bit $bit's gate input $gate_name/$pin_name is driven by $driver_name ([[$driver getMaster] getName]), no tie cell"
        continue
      }
      set wanted [expr {$value >> $bit & 1}]
      if {$bit_value != $wanted} { lappend faults "bit $bit reads $bit_value where the design file's release wants $wanted" }
    }
    if {$release_ties != 8} { lappend faults "$release_ties release ties, not 8" }
  }
  if {[llength $faults]} {
    verdict release-ties 0 [join $faults {; }]
  } else {
    verdict release-ties 1 [format "8 release ties read release %d.%d (0x%02X), %s, %d bits on their own ties" \
      [dict get $release MAJOR] [dict get $release MINOR] $value \
      [expr {[llength $moved] ? "[join $moved {, }] with its own tie open" : "no bit moved"}] [expr {8 - [llength $moved]}]]
  }
}

# clock trees
# Latency and skew are taken over the register clock pins on the extracted wires, with the
# derates off, since they would add a tenth of the latency to the spread. Skew may take a tenth
# of the period. Latency comes out of the output ports' budget (candidates 60% of the core
# period, AXI 50% of the configuration period), less a tenth of the period for the port
# register's clock-to-output and the wire to the pin.
read_mode_constraints func
unset_timing_derate
set_propagated_clock [all_clocks]
time_extracted $out_dir
source $::env(CONSTRAINTS_DIR)/kit_$::KIT.tcl
set unit [expr {[sta::unit_scale time] < 1e-10 ? "ps" : "ns"}]
set clock_budgets [list clk $clk_period $cand_output_delay cfg_clk $cfg_clk_period $axi_delay]

set report [open $out_dir/clocks.rpt w]
foreach corner [list $slow_corner $fast_corner] {
  foreach {clock period output_delay} $clock_budgets {
    with_output_to_variable text { report_clock_latency -clock [get_clocks $clock] -scenes $corner -digits 3 }
    puts $report "Corner $corner\n$text"
    set insertion {}
    set skew {}
    foreach line [split $text \n] {
      if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} $line -> low high]} { lappend insertion $high }
      if {[regexp {^\s*([-\d.]+)\s+skew\s*$} $line -> spread]} { lappend skew $spread }
    }
    if {![llength $insertion] || ![llength $skew]} {
      verdict "clock-$clock-$corner" 0 "no latency report for the clock at this corner"
      continue
    }
    set insertion [tcl::mathfunc::max {*}$insertion]
    set skew [tcl::mathfunc::max {*}$skew]
    set skew_limit [expr {0.1 * $period}]
    set insertion_limit [expr {$period - $output_delay - 0.1 * $period}]
    verdict "skew-$clock-$corner" [expr {$skew <= $skew_limit}] \
      [format "%.3f %s (limit %.3f %s, a tenth of the period)" $skew $unit $skew_limit $unit]
    verdict "insertion-$clock-$corner" [expr {$insertion <= $insertion_limit}] \
      [format "%.3f %s (limit %.3f %s, the output budget less a tenth of the period)" $insertion $unit $insertion_limit $unit]
  }
}
close $report

# grid current density
# On kits whose technology LEF gives DC current limits, the currents of sign-off's static IR run
# (amperes, one line a wire segment or via between two grid nodes) are held to them: mA per um
# of wire width, mA per cut of a via. The run must have read this very layout, as the input
# sums in its report tell, so a missing file or one from another layout fails.
set limits {}
set lef [open $tech_lef]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
  if {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;} $line -> limit]} {
    dict set limits $layer $limit
  }
}
close $lef

# Shapes in buckets of 10 um, for the search by point
proc index_box {array_name key box} {
  upvar 1 $array_name index
  set size [expr {10 * $::dbu}]
  lassign $box left bottom right top
  for {set column [expr {$left / $size}]} {$column <= $right / $size} {incr column} {
    for {set row [expr {$bottom / $size}]} {$row <= $top / $size} {incr row} {
      lappend index($key,$column,$row) $box
    }
  }
}

proc boxes_at {array_name key x y} {
  upvar 1 $array_name index
  set size [expr {10 * $::dbu}]
  set bucket $key,[expr {$x / $size}],[expr {$y / $size}]
  if {![info exists index($bucket)]} { return {} }
  lmap box $index($bucket) {
    lassign $box left bottom right top
    expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top ? $box : [continue]}
  }
}

# Whether a point lies inside a cell that the net supplies. A segment between two such points is
# the cells' own pin metal, which the solver joins to the grid, and the library answers for it.
proc in_supplied_cell {net x y} {
  global cells_index
  if {![info exists cells_index]} {
    array set cells_index {}
    foreach inst [[ord::get_db_block] getInsts] {
      set box [$inst getBBox]
      index_box cells_index cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    }
  }
  foreach box [boxes_at cells_index cell $x $y] {
    foreach iterm [[lindex $box 4] getITerms] {
      if {[$iterm getNet] eq $net} { return 1 }
    }
  }
  return 0
}

if {[dict size $limits]} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set ir_dir $::env(IR_DIR)
  set layout_sum [lindex [exec sha256sum $final_dir/gadwall_htf.def] 0]
  set run_sum ""
  set run_report [file dirname $ir_dir]/report.json
  if {[file exists $run_report]} {
    # The report may name other DEFs too, so the level's own final DEF is matched.
    set pattern [string map [list LEVEL $level_name] {"[^"]*/LEVEL/final/gadwall_htf\.def": "([0-9a-f]+)"}]
    regexp $pattern [read [open $run_report]] -> run_sum
  }

  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set below [$layer getLowerLayer]
    set above [$layer getUpperLayer]
    if {$below ne "NULL" && $above ne "NULL"} {
      set cut_layer([$below getName],[$above getName]) [$layer getName]
      set cut_layer([$above getName],[$below getName]) [$layer getName]
    }
  }

  set density_report [open $out_dir/current.rpt w]
  foreach net_name {VDD VSS} {
    set file $ir_dir/$net_name.current.csv
    if {![file exists $file]} {
      verdict current-$net_name 0 "no $file from sign-off's static IR run"
      continue
    }
    if {$run_sum ne $layout_sum} {
      verdict current-$net_name 0 "$file is not from a run on this layout ($run_report)"
      continue
    }

    # wires and vias of the net, vias with their number of cuts
    array unset shapes
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![$box isVia]} {
          index_box shapes [[$box getTechLayer] getName] $corners
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set cuts 0
        set cut ""
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getType] eq "CUT"} {
            incr cuts
            set cut [[$shape getTechLayer] getName]
          }
        }
        index_box shapes $cut [concat $corners $cuts]
      }
    }

    set in [open $file]
    gets $in
    set worst {}
    set lines 0
    set unmatched 0
    set in_cells 0
    set cell_current 0.0
    while {[gets $in line] >= 0} {
      lassign [split $line ,] from_layer from_x from_y to_layer to_x to_y current
      incr lines
      foreach name {from_x from_y to_x to_y} { set $name [expr {round([set $name] * $dbu)}] }
      if {$from_layer eq $to_layer} {
        # The widest wire that holds the whole segment carries its current. A segment that
        # leaves the wires ends on a cell's supply pin, and the rail that it leaves carries
        # the cell's current.
        set layer $from_layer
        set width 0
        set rail 0
        foreach box [concat [boxes_at shapes $layer $from_x $from_y] [boxes_at shapes $layer $to_x $to_y]] {
          lassign $box left bottom right top
          if {min($from_x, $to_x) >= $left && max($from_x, $to_x) <= $right && min($from_y, $to_y) >= $bottom && max($from_y, $to_y) <= $top} {
            set width [expr {max($width, $from_y == $to_y ? $top - $bottom : $right - $left)}]
          } else {
            set rail [expr {max($rail, min($right - $left, $top - $bottom))}]
          }
        }
        set amount [expr {double($width > 0 ? $width : $rail) / $dbu}]
        set unit_text "mA/um"
      } else {
        set layer [expr {[info exists cut_layer($from_layer,$to_layer)] ? $cut_layer($from_layer,$to_layer) : ""}]
        # The solver may put a via's lower node on the wire beside it, so either end can hold it.
        set amount 0
        foreach box [lsort -unique [concat [boxes_at shapes $layer $from_x $from_y] [boxes_at shapes $layer $to_x $to_y]]] {
          incr amount [lindex $box 4]
        }
        set unit_text "mA/cut"
      }
      if {$amount == 0 && $from_layer eq $to_layer && [in_supplied_cell $net $from_x $from_y] && [in_supplied_cell $net $to_x $to_y]} {
        incr in_cells
        set cell_current [expr {max($cell_current, abs($current))}]
        continue
      }
      if {![dict exists $limits $layer] || $amount == 0} {
        incr unmatched
        if {$unmatched <= 5} { puts $density_report "$net_name: no shape or limit for $line" }
        continue
      }
      set density [expr {abs($current) * 1e3 / $amount}]
      set ratio [expr {$density / [dict get $limits $layer]}]
      if {![dict exists $worst $layer] || $ratio > [lindex [dict get $worst $layer] 0]} {
        dict set worst $layer [list $ratio $density $unit_text [expr {double($from_x) / $dbu}] [expr {double($from_y) / $dbu}]]
      }
    }
    close $in
    puts $density_report [format "%s: %d segments inside cells, at most %.4g mA" $net_name $in_cells [expr {1e3 * $cell_current}]]

    set worst_ratio -1.0
    set worst_text ""
    dict for {layer entry} $worst {
      lassign $entry ratio density unit_text x y
      set text [format "%s %.4g %s of %g, %.2f%% at (%.2f, %.2f)" $layer $density $unit_text [dict get $limits $layer] \
        [expr {100 * $ratio}] $x $y]
      puts $density_report "$net_name: $text"
      if {$ratio > $worst_ratio} {
        set worst_ratio $ratio
        set worst_text $text
      }
    }
    if {$lines == 0} {
      verdict current-$net_name 0 "$file holds no segment"
    } elseif {$unmatched > 0} {
      verdict current-$net_name 0 "$unmatched of $lines segments match no wire, via or limit of the layout"
    } else {
      verdict current-$net_name [expr {$worst_ratio <= 1.0}] "$lines segments ($in_cells inside cells), worst $worst_text"
    }
  }
  close $density_report
}

puts "layout targets of $level_name: $passed passed, $failed failed"
if {$failed} { exit 1 }
