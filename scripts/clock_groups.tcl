# Subtrees of the accumulator's clock gates: leaves under each gate, the span and clock arrivals of
# all its flops, and the place of each row gate against its group gates

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/lib/slices.tcl
source $block_dir/clock.tcl
set out_dir $::env(OUT_DIR)
if {![file isfile $::env(LAYOUT_DB)]} { error "clock groups: no database $::env(LAYOUT_DB)" }
file mkdir $out_dir

read_timing_libraries
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set unit [expr {[sta::unit_scale time] < 1e-10 ? "ps" : "ns"}]
set time_format [expr {$unit eq "ps" ? "%.1f" : "%.3f"}]

# wires
# Arrivals are only read on a routed layout, extracted as the flow's ECO stage does it. A placed
# database would time on no wires at all.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} { error "clock groups: $::env(LAYOUT_DB) has no routed wires" }
time_extracted $out_dir

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half the perimeter of a net's pins, in microns.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

# The leaves below a gate: tree buffers whose nets drive registers, with their sinks and spans.
proc gate_leaves {gate} {
  set leaves {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[cell_kind [$inst getMaster]] eq "buffer"} {
        set output [output_net $inst]
        if {$output ne ""} { lappend queue $output }
      } else {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves [list [$net getName] $sinks [net_span $net]] }
  }
  return $leaves
}

# Every clock pin below a gate, through buffers, inverters and the clock gates under it.
# Antenna diodes are no sinks.
proc gate_sinks {gate} {
  set sinks {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq $::antenna_diode} continue
      if {[cell_kind $master] ne "other" || [string match $::clock_gate_masters [$master getName]]} {
        set output [output_net $inst]
        if {$output ne ""} { lappend queue $output }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Late arrival of clk's rising edge at a clock pin, at the slow corner, with the SDC's derates.
proc clock_arrival {iterm} {
  with_output_to_variable text { report_arrival -scene $::slow_corner -digits 6 [sta::db_to_sta_pin $iterm] }
  if {[regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} { return $late }
  return ""
}

proc summary {values} {
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
    [tcl::mathfunc::max {*}$values]
}

# accumulator flops
set accumulator {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $accumulator_flop_regex $name -> row bit]} { dict set accumulator $name $row }
}
if {![dict size $accumulator]} { error "clock groups: no accumulator flop in the layout" }
set accumulator_rows [lsort -integer -unique [dict values $accumulator]]

# gates
set gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match $clock_gate_masters [[$inst getMaster] getName]]} continue
  if {![regexp {accumulator\.bank\[(\d+)\]\.row_bank\.bank_gates\.(row_gate|groups\[(\d+)\]\.group_gate)} $name -> row kind group]} continue
  lappend gates [list $inst $name $row $kind $group]
}
if {![llength $gates]} { error "clock groups: no accumulator clock gate matches $clock_gate_masters in the layout" }

# bins, span and arrivals of each gate
# A gate's flops are all the registers below it, a row gate's through its group gates. Its leaves
# are the buffered nets that reach a register or a group gate. A group gate's bins are those of
# its mask flops, and a row gate's those of its whole row.
set arrivals {}
set faults {}
set row_gate_flops {}
set table [open $out_dir/clock_groups.tsv w]
puts $table [join [list gate row bins flops leaves sinks_max span_max_um span_mean_um x_um y_um \
  flop_span_um flop_width_um flop_height_um arrival_min_$unit arrival_max_$unit arrival_spread_$unit] \t]
set groups {}
set rows {}
set spreads {}
set fold [expr {$west_arm_bins - 1}]
foreach gate $gates {
  lassign $gate inst name row kind group
  set leaves [gate_leaves $inst]

  set bins {}
  set xs {}
  set ys {}
  set sums {}
  set differences {}
  set times {}
  foreach iterm [gate_sinks $inst] {
    set sink [string map {\\ ""} [[$iterm getInst] getName]]
    if {![dict exists $accumulator $sink] || [dict get $accumulator $sink] != $row} {
      lappend faults "$sink below the gate of row $row"
      continue
    }
    regexp $accumulator_flop_regex $sink -> flop_row bit
    lappend bins [expr {$bit / $accumulator_layers}]
    if {$kind eq "row_gate"} { dict lappend row_gate_flops $sink $name }

    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]

    if {![dict exists $arrivals $sink]} { dict set arrivals $sink [clock_arrival $iterm] }
    set arrival [dict get $arrivals $sink]
    if {$arrival eq ""} {
      lappend faults "$sink has no arrival of clk at $slow_corner"
      continue
    }
    lappend times $arrival
  }
  if {![llength $xs]} {
    lappend faults "$name drives no accumulator flop"
    continue
  }
  if {![llength $times]} continue

  # The farthest two flops in x plus y lie at the ends of x + y or of x - y.
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set flop_span [expr {max([tcl::mathfunc::max {*}$sums] - [tcl::mathfunc::min {*}$sums],
    [tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences])}]
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]

  set bins [lsort -integer -unique $bins]
  set spans [lmap leaf $leaves { lindex $leaf 2 }]
  set sinks [lmap leaf $leaves { lindex $leaf 1 }]
  lassign [centre $inst] x y
  set bin_text "[lindex $bins 0]-[lindex $bins end]"
  puts $table [join [list $name $row $bin_text [llength $xs] [llength $leaves] \
    [expr {[llength $sinks] ? [tcl::mathfunc::max {*}$sinks] : 0}] \
    [format %.1f [expr {[llength $spans] ? [tcl::mathfunc::max {*}$spans] : 0}]] \
    [format %.1f [expr {[llength $spans] ? [tcl::mathop::+ {*}$spans] / [llength $spans] : 0}]] \
    [format %.1f $x] [format %.1f $y] [format %.1f $flop_span] [format %.1f $width] [format %.1f $height] \
    [format $time_format $early] [format $time_format $late] [format $time_format [expr {$late - $early}]]] \t]

  # Groups are sorted by whether they straddle the fold between the west arm's last bin and the
  # first bin under the notch.
  if {$kind eq "row_gate"} {
    dict set rows $row [list $x $y]
    set category "row gates"
    set label "row $row"
  } else {
    dict set groups "$row $group" [list $x $y $bins [llength $leaves] [llength $xs] $spans]
    set category [expr {$fold in $bins && ($fold + 1) in $bins ? "group gates across the fold" : "other group gates"}]
    set label "row $row group $group, bins $bin_text"
  }
  dict lappend spreads $category [list $label $flop_span $width $height $early $late [llength $xs] [expr {$late - $early}]]
}
close $table

# Each accumulator flop lies below exactly one row gate.
set covered 0
dict for {sink row} $accumulator {
  if {![dict exists $row_gate_flops $sink]} {
    lappend faults "$sink is below no row gate"
  } elseif {[llength [dict get $row_gate_flops $sink]] > 1} {
    lappend faults "$sink is below [llength [dict get $row_gate_flops $sink]] row gates"
  } else {
    incr covered
  }
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] { puts "clock groups: $fault" }
  error "clock groups: [llength $faults] faults in the gate subtrees"
}

# summary
if {[dict size $groups]} {
  set leaf_counts [lmap {key value} $groups { lindex $value 3 }]
  set flop_counts [lmap {key value} $groups { lindex $value 4 }]
  puts [format "clock groups: %d group gates, %d to %d flops and %d to %d leaves each" [dict size $groups] \
    [tcl::mathfunc::min {*}$flop_counts] [tcl::mathfunc::max {*}$flop_counts] \
    [tcl::mathfunc::min {*}$leaf_counts] [tcl::mathfunc::max {*}$leaf_counts]]
  set straddling {}
  set other {}
  dict for {key value} $groups {
    set bins [lindex $value 2]
    if {$fold in $bins && ($fold + 1) in $bins} {
      lappend straddling {*}[lindex $value 5]
    } else {
      lappend other {*}[lindex $value 5]
    }
  }
  foreach {label spans} [list "straddling the fold at bins $fold and [expr {$fold + 1}]" $straddling "elsewhere" $other] {
    if {[llength $spans]} {
      puts [format "clock groups: leaves of groups %s, %d leaves, span max %.1f um, mean %.1f um" $label \
        [llength $spans] [tcl::mathfunc::max {*}$spans] [expr {[tcl::mathop::+ {*}$spans] / [llength $spans]}]]
    }
  }
  set distances {}
  dict for {key value} $groups {
    lassign $key row group
    if {![dict exists $rows $row]} { error "clock groups: row $row has group gates but no row gate" }
    lassign [dict get $rows $row] row_x row_y
    lappend distances [expr {abs([lindex $value 0] - $row_x) + abs([lindex $value 1] - $row_y)}]
  }
  puts [format "clock groups: row gate to its group gates, mean %.1f um, max %.1f um" \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
} else {
  puts "clock groups: [dict size $rows] row gates, no group gates"
}

# span and arrival spread
# The span is the largest distance in x plus y between two flops of a gate, with the box of all
# its flops beside it. The spread is the latest less the earliest arrival among them.
if {[dict size $rows] != [llength $accumulator_rows]} {
  error "clock groups: [dict size $rows] row gates for [llength $accumulator_rows] rows of flops"
}
puts [format "clock groups: %d of %d accumulator flops below one row gate each, late arrival of clk at %s on extracted wires, %s to %s %s" \
  $covered [dict size $accumulator] $slow_corner [format $time_format [tcl::mathfunc::min {*}[dict values $arrivals]]] \
  [format $time_format [tcl::mathfunc::max {*}[dict values $arrivals]]] $unit]
foreach category {"row gates" "group gates across the fold" "other group gates"} {
  if {![dict exists $spreads $category]} continue
  set entries [dict get $spreads $category]
  set widest [lindex [lsort -real -decreasing -index 1 $entries] 0]
  set loosest [lindex [lsort -real -decreasing -index 7 $entries] 0]
  lassign [summary [lmap entry $entries { lindex $entry 1 }]] span_min span_mean span_max
  lassign [summary [lmap entry $entries { lindex $entry 7 }]] spread_min spread_mean spread_max
  lassign [summary [lmap entry $entries { lindex $entry 6 }]] flops_min flops_mean flops_max
  set flop_text [expr {$flops_min == $flops_max ? $flops_max : "$flops_min to $flops_max"}]
  puts [format "clock groups: %s, %d gates of %s flops, span worst %.1f um at %s (%.1f x %.1f um), mean %.1f um" \
    $category [llength $entries] $flop_text $span_max [lindex $widest 0] [lindex $widest 2] [lindex $widest 3] $span_mean]
  puts [format "clock groups: %s, arrival spread worst %s %s at %s (%s to %s %s), mean %s %s" $category \
    [format $time_format $spread_max] $unit [lindex $loosest 0] [format $time_format [lindex $loosest 4]] \
    [format $time_format [lindex $loosest 5]] $unit [format $time_format $spread_mean] $unit]
}
