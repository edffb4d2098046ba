# Holds the placed design and the flow's settings to the floorplan and scan targets

source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join [file dirname [info script]] used_spares.tcl]
# An ECO level runs on its frozen level's settings under its own name.
set level_name [expr {[info exists ::env(LEVEL_NAME)] ? $::env(LEVEL_NAME) : $level}]
source $flow_dir/lib/slices.tcl
source $flow_dir/lib/chains.tcl
set stage_dir $::env(STAGE_DIR)
set place_dir [expr {[info exists ::env(PLACE_DIR)] ? $::env(PLACE_DIR) : $stage_dir}]

# Chains are checked as stitched when the stitch stage's table is given, else as tied.
set stitched [info exists ::env(STITCH_DIR)]

set passed 0
set failed 0
proc verdict {name faults detail} {
  if {[llength $faults]} {
    incr ::failed
    puts "FAIL $name: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
  } else {
    incr ::passed
    puts "PASS $name: $detail"
  }
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Top metal of a wire or via box
proc box_layer {box} {
  if {![$box isVia]} { return [$box getTechLayer] }
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  $via getTopLayer
}

# Whether any point of a routed wire lies northeast of (x, y). A straight segment can't cross the
# notch without ending in it, since the notch reaches the die's edges.
proc wire_enters {wire x y} {
  if {![info exists ::wire_decoder]} { set ::wire_decoder [odb::dbWireDecoder] }
  $::wire_decoder begin $wire
  while {[set op [$::wire_decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$::wire_decoder getPoint] px py
      if {$px > $x && $py > $y} { return 1 }
    }
  }
  return 0
}

proc area_of {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

set limits [read [open $project_dir/signoff/$level_name.limits.toml]]
regexp {\ntop_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {\ntop_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer

suppress_message STA 1212
read_libraries $slow_corner
read_def $stage_dir/gadwall_htf.def
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# outline
# The die must be the 4:3 box less the northeast notch, to within one site or row of rounding.
set corners [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$corners size]} {incr index} {
  set point [$corners get $index]
  set point [list [microns [$point getX]] [microns [$point getY]]]
  if {$point ni $points} { lappend points $point }
}
set die [$block getDieArea]
set die_x [microns [$die xMax]]
set die_y [microns [$die yMax]]
set faults {}
if {[llength $points] != 6 || [microns [$die xMin]] != 0 || [microns [$die yMin]] != 0} {
  lappend faults "die is not an L from the origin: $points"
  set die_notch_x $die_x
  set die_notch_y $die_y
} else {
  set die_notch_x [tcl::mathfunc::min {*}[lmap point $points { lindex $point 0 }] $die_x]
  set die_notch_y $die_y
  foreach point $points {
    lassign $point x y
    if {$x > 0 && $x < $die_x && $y > 0 && $y < $die_y} {
      set die_notch_x $x
      set die_notch_y $y
    }
  }
  if {[list $die_x $die_notch_y] ni $points || [list $die_notch_x $die_y] ni $points} {
    lappend faults "the notch is not at the northeast corner: $points"
  }
}
set aspect [expr {$die_y / $die_x}]
set width_share [expr {($die_x - $die_notch_x) / $die_x}]
set height_share [expr {($die_y - $die_notch_y) / $die_y}]
if {abs($aspect - $outline_aspect) > $row_height / $die_y + $outline_step_x / $die_x} {
  lappend faults [format "height over width %.4f, planned %.4f" $aspect $outline_aspect]
}
if {abs($width_share - $notch_width_share) > $outline_step_x / $die_x} {
  lappend faults [format "notch %.2f%% of the width, planned %.0f%%" [expr {100 * $width_share}] [expr {100 * $notch_width_share}]]
}
if {abs($height_share - $notch_height_share) > $row_height / $die_y} {
  lappend faults [format "notch %.2f%% of the height, planned %.0f%%" [expr {100 * $height_share}] [expr {100 * $notch_height_share}]]
}
verdict outline $faults [format "die %.3f x %.3f um, notch %.3f x %.3f um (%.1f%% x %.1f%%)" \
  $die_x $die_y [expr {$die_x - $die_notch_x}] [expr {$die_y - $die_notch_y}] [expr {100 * $width_share}] [expr {100 * $height_share}]]

# keep-outs
# Nothing of the block may stand in the notch: rows, cells, supply or signal wires, or pins.
set nx [expr {round($die_notch_x * $dbu)}]
set ny [expr {round($die_notch_y * $dbu)}]
set ux [$die xMax]
set uy [$die yMax]
set faults {}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $nx $ny $ux $uy]} { lappend faults "row [$row getName]" }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $nx $ny $ux $uy]} { lappend faults "cell [$inst getName]" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps $wire $nx $ny $ux $uy]} { lappend faults "[$net getName] wire on [[box_layer $wire] getName]"; break }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_enters $wire $nx $ny]} { lappend faults "[$net getName] routing" }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $nx $ny [expr {$ux + 1}] [expr {$uy + 1}]] || [$box xMin] >= $nx && [$box yMax] > $ny} {
        lappend faults "pin [$bterm getName]"
      }
    }
  }
}
verdict keep-outs $faults "no row, cell, wire or pin in the notch"

# utilization
# The starting figure counts the cells of the floorplan's scan netlist over the core L.
lassign [core_outline] x0 y0 x1 y1 notch_x notch_y
set core_area [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $notch_x) * ($y1 - $notch_y)}]
set floorplan_def [read [open $::env(FLOORPLAN_DIR)/gadwall_htf.def]]
set start_area 0.0
foreach {match master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $floorplan_def [string first "\nCOMPONENTS" $floorplan_def] [string first "\nEND COMPONENTS" $floorplan_def]]] {
  set master [$db findMaster $master]
  if {[$master getType] ni {CORE_WELLTAP CORE_ENDCAP ENDCAP}} {
    set start_area [expr {$start_area + [area_of $master]}]
  }
}
set placed_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
}
set start [expr {$start_area / $core_area}]
set faults {}
if {$start < $start_utilization_min - 0.0005 || $start > $start_utilization_max + 0.0005} {
  lappend faults [format "scan netlist fills %.1f%% of the core L, bounds %.0f%% to %.0f%%" [expr {100 * $start}] \
    [expr {100 * $start_utilization_min}] [expr {100 * $start_utilization_max}]]
}
verdict utilization $faults [format "scan netlist fills %.1f%% of the core L (%.1f um2), %.1f%% now with taps, ties, trees and repairs, fill aside" \
  [expr {100 * $start}] $core_area [expr {100 * $placed_area / $core_area}]]

# pins
# Every port lies on its planned edge and stretch, on the kit's pin layer for that edge.
dict for {edge direction} {left horizontal right horizontal bottom vertical top vertical} {
  set edge_layer($edge) [dict get $pin_layers $direction]
}
set faults {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [string map {\\ ""} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set planned ""
  foreach {patterns edge from to} $pin_plan {
    if {[matches_any $name $patterns]} {
      set planned [list $edge $from $to]
      break
    }
  }
  if {$planned eq ""} {
    lappend faults "$name has no planned edge"
    continue
  }
  lassign $planned edge from to
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {![llength $boxes]} {
    lappend faults "$name is not placed"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set cx [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $edge {
      left   { set on [expr {[$box xMin] == 0}]; set along [expr {$cy / $die_y}] }
      right  { set on [expr {[$box xMax] == [$die xMax]}]; set along [expr {$cy / $die_y}] }
      bottom { set on [expr {[$box yMin] == 0}]; set along [expr {$cx / $die_x}] }
      top    { set on [expr {[$box yMax] == [$die yMax]}]; set along [expr {$cx / $die_x}] }
    }
    if {!$on || $along < $from || $along > $to} {
      lappend faults [format "%s at (%.3f, %.3f), planned on the %s edge from %.0f%% to %.0f%%" $name $cx $cy $edge [expr {100 * $from}] [expr {100 * $to}]]
    }
    if {$layer ne $edge_layer($edge)} {
      lappend faults "$name on $layer, planned $edge_layer($edge)"
    }
  }
  incr checked
}
verdict pins $faults "$checked ports on their planned edges and layers"

# routing layers
# Signals stay at or under the specification's top layer, supplies at or under its top supply
# layer, and the block's supply pins lie on that layer.
set top_signal [lindex [split $signal_layers -] 1]
set faults {}
if {$top_signal ne $top_layer} {
  lappend faults "the flow routes signals up to $top_signal, the specification to $top_layer"
}
if {$supply_pin_layer ne $top_supply_layer} {
  lappend faults "the flow puts supply pins on $supply_pin_layer, the specification on $top_supply_layer"
}
set top_signal_level [[$tech findLayer $top_layer] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  if {$supply && ![llength $layers]} { lappend faults "supply [$bterm getName] has no pin" }
  foreach layer [lsort -unique $layers] {
    if {$supply && $layer ne $top_supply_layer} { lappend faults "supply pin [$bterm getName] on $layer" }
    if {!$supply && [[$tech findLayer $layer] getRoutingLevel] > $top_signal_level} { lappend faults "pin [$bterm getName] on $layer" }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $top_supply_level : $top_signal_level}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [box_layer $wire]
      if {[$layer getRoutingLevel] > $limit} {
        lappend faults "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
verdict routing-layers $faults "signals to $top_layer, supplies to $top_supply_layer with pins there"

# macros
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
verdict macros [lmap macro $macros { string cat "macro $macro in a design that has none" }] "none, as planned"

# release ties
# Each bit of the release field keeps a tie cell of its own with one load, from placement on. On
# an ECO level a tie may be left open where the patch moved its bit to a spare tie, at most one
# for each spare tie that the patch lists. The layout targets hold each move to the release
# defines and the list.
set faults {}
set release_ties 0
set open_ties 0
foreach inst [$block getInsts] {
  if {![string match *release_tie* [$inst getName]]} continue
  incr release_ties
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set loads [expr {$output eq "" || [$output getNet] eq "NULL" ? {} : [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]}]
  if {![is_tie_cell [$inst getMaster]]} {
    lappend faults "[$inst getName] is no tie cell"
  } elseif {$level_name ne $level && [llength $loads] == 0} {
    incr open_ties
  } elseif {[llength $loads] != 1} {
    lappend faults "[$inst getName] drives [llength $loads] pins"
  } elseif {[cell_kind [[[lindex $loads 0] getInst] getMaster]] ne "other"} {
    lappend faults "[$inst getName] drives a buffer or inverter"
  }
}
if {$release_ties != 8} { lappend faults "$release_ties release ties, not 8" }
set release_detail "8 release ties, each driving one gate input"
if {$level_name ne $level} {
  if {[catch {read_used_spares $level_name} used]} {
    lappend faults $used
  } else {
    set spare_ties [llength [lsearch -all -regexp $used {_tie(hi|lo)\d+$}]]
    if {$open_ties > $spare_ties} { lappend faults "$open_ties release ties open, but the patch lists $spare_ties spare ties" }
    set release_detail "8 release ties, [expr {8 - $open_ties}] driving one gate input and $open_ties open for $spare_ties listed spare ties"
  }
}
verdict release-ties $faults $release_detail

# scan flops
# Every register is a scan flop but the listed synchronizer stages, which must stay plain. The
# Spare flops are no functional registers while unused: plain, with every input tied
# low and the output open. A spare flop put to use counts as a functional one.
set spare_cells {spare_*}
# A spare cell is unused while every input is tied by a tie cell and no output drives anything.
proc unused_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL"} { return 0 }
      set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }]
      if {[llength $drivers] != 1 || ![is_tie_cell [[lindex $drivers 0] getMaster]]} { return 0 }
    }
  }
  return 1
}

set faults {}
set scan_count 0
set plain_count 0
set spare_count 0
foreach register [all_registers -cells] {
  set name [get_name $register]
  set master [get_property $register ref_name]
  set plain [matches_any $name $plain_flops]
  if {[matches_any $name $spare_cells] && ![string match $scan_flop_masters $master] && [unused_spare [sta::sta_to_db_inst $register]]} {
    incr spare_count
    continue
  }
  if {[string match $scan_flop_masters $master]} {
    if {$plain} { lappend faults "$name is a scan flop, but stays plain" }
    incr scan_count
  } elseif {!$plain} {
    lappend faults "$name is a plain $master"
  } else {
    incr plain_count
  }
}
verdict scan-flops $faults "$scan_count scan flops, $plain_count listed synchronizer stages plain, $spare_count spare flops"

# scan chains
# Before stitching every scan data pin is tied low. After it each chain must run from its scan_in
# port through scan flops of its own clock to its scan_out port, through buffers and inverters
# only, with every scan flop on exactly one chain and the clk chains balanced. The order and the
# inversions must still be those that the stitch stage recorded for the scan shift simulation.
set faults {}
set data_pins {}
foreach inst [$block getInsts] {
  if {[string match $scan_flop_masters [[$inst getMaster] getName]]} {
    lappend data_pins [$inst findITerm $scan_data_pin]
  }
}
if {!$stitched} {
  foreach iterm $data_pins {
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $tie_low_cell 0]} {
      lappend faults "[[$iterm getInst] getName] has its scan data pin untied before stitching"
    }
  }
  verdict scan-chains $faults "not stitched yet: [llength $data_pins] scan data pins tied low"
} else {
  set recorded {}
  set table [open $::env(STITCH_DIR)/chains.tsv]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] chain clock length inversions flops
    dict set recorded $chain [list $clock $inversions [split $flops " "]]
  }
  close $table

  set lengths {}
  set on_chain {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set traced [trace_chain $chain]
    set flops [lmap name [dict get $traced flops] { string map {\\ ""} $name }]
    set clocks [dict get $traced clocks]
    if {![dict get $traced end]} {
      lappend faults "chain $chain stops after [llength $flops] flops, short of scan_out\[$chain\]"
    }
    if {$clocks ne [list [lindex $scan_chain_clocks $chain]]} {
      lappend faults "chain $chain runs on [join $clocks {, }], planned [lindex $scan_chain_clocks $chain]"
    }
    foreach name $flops {
      if {[dict exists $on_chain $name]} { lappend faults "$name is on chains [dict get $on_chain $name] and $chain" }
      if {[matches_any $name $plain_flops]} { lappend faults "chain $chain takes in the synchronizer stage $name" }
      dict set on_chain $name $chain
    }
    if {![dict exists $recorded $chain]} {
      lappend faults "chain $chain is not in the stitch stage's table"
    } else {
      lassign [dict get $recorded $chain] clock inversions order
      if {$order ne $flops} {
        lappend faults "chain $chain no longer has the order of the stitch stage's table"
      }
      if {$inversions % 2 != [dict get $traced inversions] % 2} {
        lappend faults "chain $chain inverts [dict get $traced inversions] times, the table says $inversions"
      }
    }
    lappend lengths [llength $flops]
  }
  if {[dict size $on_chain] != [llength $data_pins]} {
    lappend faults "[expr {[llength $data_pins] - [dict size $on_chain]}] scan flops are on no chain"
  }
  set core_lengths {}
  foreach length $lengths clock $scan_chain_clocks {
    if {$clock eq "clk"} { lappend core_lengths $length }
  }
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  if {$longest > (1 + $scan_balance) * $shortest} {
    lappend faults "clk chains of $shortest to $longest flops"
  }
  verdict scan-chains $faults "[llength $lengths] chains of [join $lengths {, }] flops, from scan_in to scan_out"
}

# slices
# The plan itself is held to equal areas, the L and the fold, then each accumulator flop to its box.
set faults {}
set plan {}
set plan_file [open $place_dir/slices.tsv]
gets $plan_file
while {[gets $plan_file line] >= 0} {
  lassign [split $line \t] row bin sx0 sy0 sx1 sy1
  dict set plan "$row $bin" [list $sx0 $sy0 $sx1 $sy1]
}
close $plan_file
set flops [accumulator_flops]
set rows [expr {[dict size $plan] / $accumulator_bins}]
set areas [lmap box [dict values $plan] { expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])} }]
set smallest [tcl::mathfunc::min {*}$areas]
set largest [tcl::mathfunc::max {*}$areas]
if {$largest > 1.01 * $smallest} {
  lappend faults [format "slice areas from %.3f to %.3f um2" $smallest $largest]
}
dict for {slice box} $plan {
  lassign $slice row bin
  lassign $box sx0 sy0 sx1 sy1
  set west [expr {$bin < $west_arm_bins}]
  if {$sx0 < $x0 || $sx1 > $x1 || $sy0 < $y0 || $sy1 > $y1 || (!$west && $sy1 > $notch_y + 1e-6) || ($west && $sx1 > $notch_x + 1e-6)} {
    lappend faults "slice $slice outside its part of the core L"
  }
  if {$bin > 0} {
    lassign [dict get $plan "$row [expr {$bin - 1}]"] left_x0 left_y0 left_x1
    if {abs($left_x1 - $sx0) > 1e-6} { lappend faults "slice $slice does not abut bin [expr {$bin - 1}]" }
  }
  if {$row > 0} {
    lassign [dict get $plan "[expr {$row - 1}] $bin"] below_x0 below_y0 below_x1 below_y1
    if {abs($below_y1 - $sy0) > 1e-6} { lappend faults "slice $slice does not sit on row [expr {$row - 1}]" }
  }
}
if {[dict size $flops] != [dict size $plan]} {
  lappend faults "[dict size $flops] slices hold accumulator flops, the plan has [dict size $plan]"
}
set count 0
dict for {slice insts} $flops {
  if {![dict exists $plan $slice]} {
    lappend faults "slice $slice is not in the plan"
    continue
  }
  lassign [lmap value [dict get $plan $slice] { expr {round($value * $dbu)} }] sx0 sy0 sx1 sy1
  foreach inst $insts {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < $sx0 || [$box xMax] > $sx1 || [$box yMin] < $sy0 || [$box yMax] > $sy1} {
      lappend faults "[string map {\\ ""} [$inst getName]] lies outside slice $slice"
    }
    incr count
  }
}
verdict slices $faults [format "%d accumulator flops in their slices of %d rows by %d bins, %.2f um2 each" \
  $count $rows $accumulator_bins $smallest]

puts "floorplan check of $level_name: $passed passed, $failed failed"
exit [expr {$failed > 0}]
