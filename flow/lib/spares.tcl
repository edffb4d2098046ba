# Spare-cell groups on a grid over the core L

# mix of a whole group: function, cell and count
# A half group keeps every function with half the count, at least one; on IHP it is the ASAP7 mix.
set spare_mix(asap7) {
  nand2  NAND2x1_ASAP7_75t_R  4
  nor2   NOR2x1_ASAP7_75t_R   4
  inv    INVx2_ASAP7_75t_R    4
  buf    BUFx2_ASAP7_75t_R    2
  ao21   AO21x1_ASAP7_75t_R   2
  oa21   OA21x2_ASAP7_75t_R   2
  ao22   AO22x1_ASAP7_75t_R   2
  xor2   XOR2x2_ASAP7_75t_R   2
  flop   DFFHQNx1_ASAP7_75t_R 1
  tiehi  TIEHIx1_ASAP7_75t_R  1
  tielo  TIELOx1_ASAP7_75t_R  1
}
set spare_mix(ihp) {
  nand2  sg13g2_nand2_1  8
  nor2   sg13g2_nor2_1   8
  inv    sg13g2_inv_1    8
  buf    sg13g2_buf_2    4
  ao21   sg13g2_a21o_1   4
  oa21   sg13g2_o21ai_1  4
  mux2   sg13g2_mux2_1   4
  xor2   sg13g2_xor2_1   4
  flop   sg13g2_dfrbp_1  2
  tiehi  sg13g2_tiehi    2
  tielo  sg13g2_tielo    2
}

# input ties
# Every spare input, the flops' clock and reset included, is tied low, at most eight to a tie.
set spare_tie(asap7) {TIELOx1_ASAP7_75t_R L}
set spare_tie(ihp) {sg13g2_tielo L_LO}
set spare_tie_fanout 8

proc spare_group_mix {kit size} {
  set mix {}
  foreach {function master count} $::spare_mix($kit) {
    if {$size eq "half"} { set count [expr {max(1, $count / 2)}] }
    lappend mix $function $master $count
  }
  return $mix
}

# Cells and area of one group, its input ties included.
proc spare_group_cost {kit size} {
  set db [ord::get_db]
  set cells 0
  set area 0.0
  set inputs 0
  foreach {function name count} [spare_group_mix $kit $size] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name" }
    incr cells $count
    set area [expr {$area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr inputs $count }
    }
  }
  set tie [$db findMaster [lindex $::spare_tie($kit) 0]]
  set ties [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  list [expr {$cells + $ties}] [expr {$area + $ties * [microns [$tie getWidth]] * [microns [$tie getHeight]]}]
}

# Group places, in microns, one in each tile of a grid whose pitch is at most the one given.
# A tile cut by the notch has its group at the centre of its part in the L, and a tile with less
# than a quarter of its area in the L has none, since its neighbours reach that part.
proc spare_grid {pitch} {
  lassign [core_outline] x0 y0 x1 y1 notch_x notch_y
  set columns [expr {int(ceil(($x1 - $x0) / $pitch - 1e-9))}]
  set rows [expr {int(ceil(($y1 - $y0) / $pitch - 1e-9))}]
  set width [expr {($x1 - $x0) / $columns}]
  set height [expr {($y1 - $y0) / $rows}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set left [expr {$x0 + $column * $width}]
      set bottom [expr {$y0 + $row * $height}]
      set right [expr {$left + $width}]
      set top [expr {$bottom + $height}]
      set tile [expr {$width * $height}]
      set cut_width [expr {max(0.0, $right - max($left, $notch_x))}]
      set cut_height [expr {max(0.0, $top - max($bottom, $notch_y))}]
      set cut [expr {$cut_width * $cut_height}]
      if {$tile - $cut < 0.25 * $tile} continue
      set x [expr {($left + $right) / 2}]
      set y [expr {($bottom + $top) / 2}]
      if {$cut > 0} {
        set cut_x [expr {$right - $cut_width / 2}]
        set cut_y [expr {$top - $cut_height / 2}]
        set x [expr {($tile * $x - $cut * $cut_x) / ($tile - $cut)}]
        set y [expr {($tile * $y - $cut * $cut_y) / ($tile - $cut)}]
      }
      lappend points [list x${column}y$row $x $y]
    }
  }
  return [list $columns $rows $width $height $points]
}

# free sites
# Each row keeps its free stretches in database units, so that every spare takes the free site
# nearest its group's place and no other cell moves.
proc spare_free_sites {} {
  set block [ord::get_db_block]
  array unset ::spare_gaps
  array unset ::spare_rows
  set taken {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ::spare_rows([$box yMin]) [list $row [$box xMin] [$box xMax] [[$row getSite] getWidth] [$box dy]]
    dict set taken [$box yMin] {}
  }
  set ::spare_row_ys [lsort -integer [array names ::spare_rows]]
  set step [lindex $::spare_rows([lindex $::spare_row_ys 0]) 4]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $step} {
      if {[dict exists $taken $y]} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
    }
  }
  dict for {y spans} $taken {
    lassign $::spare_rows($y) row start end
    set gaps {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span left right
      if {$left > $start} { lappend gaps [list $start $left] }
      set start [expr {max($start, $right)}]
    }
    if {$end > $start} { lappend gaps [list $start $end] }
    set ::spare_gaps($y) $gaps
  }
}

proc place_spare {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  set best_cost Inf
  set below [lsearch -integer -sorted -bisect $::spare_row_ys $y]
  set above [expr {$below + 1}]
  while {1} {
    set down [expr {$below >= 0 ? abs([lindex $::spare_row_ys $below] - $y) : Inf}]
    set up [expr {$above < [llength $::spare_row_ys] ? abs([lindex $::spare_row_ys $above] - $y) : Inf}]
    if {min($down, $up) >= $best_cost} break
    if {$down <= $up} {
      set row_y [lindex $::spare_row_ys $below]
      incr below -1
    } else {
      set row_y [lindex $::spare_row_ys $above]
      incr above
    }
    lassign $::spare_rows($row_y) row row_start row_end site row_height
    if {$row_height != $height} continue
    set index 0
    foreach gap $::spare_gaps($row_y) {
      lassign $gap left right
      set first [expr {$row_start + (($left - $row_start + $site - 1) / $site) * $site}]
      set last [expr {$row_start + (($right - $width - $row_start) / $site) * $site}]
      if {$last >= $first} {
        set goal [expr {$row_start + round(double($x - $width / 2 - $row_start) / $site) * $site}]
        set goal [expr {min(max($goal, $first), $last)}]
        set cost [expr {abs($goal + $width / 2 - $x) + abs($row_y - $y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row_y $index $goal $row]
        }
      }
      incr index
    }
  }
  if {$best eq ""} { error "spares: no free site for [$inst getName]" }
  lassign $best row_y index goal row
  lassign [lindex $::spare_gaps($row_y) $index] left right
  set parts {}
  if {$goal > $left} { lappend parts [list $left $goal] }
  if {$right > $goal + $width} { lappend parts [list [expr {$goal + $width}] $right] }
  set ::spare_gaps($row_y) [lreplace $::spare_gaps($row_y) $index $index {*}$parts]
  $inst setOrient [$row getOrient]
  $inst setLocation $goal $row_y
  $inst setPlacementStatus FIRM
}

# One group at (x, y) in microns: its cells with their inputs on ties of its own, placed on the
# free sites nearest that place, flops first since they are widest. Every cell but the flops is
# don't-touch. The flops stay free because OpenROAD's tree builder stops on a don't-touch flop
# (ODB-0370), although it is on no clock net.
proc create_spare_group {name x y kit size} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  set flops {}
  set inputs {}
  foreach {function master count} [spare_group_mix $kit $size] {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$function$index]
      lappend cells $inst
      if {$function eq "flop"} { lappend flops $inst }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
    }
  }
  lassign $::spare_tie($kit) tie_master tie_pin
  set ties [expr {([llength $inputs] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  for {set index 0} {$index < $ties} {incr index} {
    set tie_name spare_${name}_input_tie$index
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] $tie_name]
    set net [odb::dbNet_create $block ${tie_name}_out]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs [expr {$index * $::spare_tie_fanout}] [expr {($index + 1) * $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $tie
  }

  set dbu [$block getDbUnitsPerMicron]
  foreach inst [lsort -command {apply {{a b} { expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]} }}} $cells] {
    place_spare $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    if {$inst ni $flops} { $inst setDoNotTouch 1 }
  }
  return $cells
}

# Distance from every register to its nearest group, in microns: the largest, the 95th
# percentile and the farthest register. Groups are given by name and place.
proc spare_reach {registers groups} {
  set distances {}
  set farthest ""
  set largest 0.0
  foreach register $registers {
    lassign $register name x y
    set nearest Inf
    foreach group $groups {
      lassign $group group_name group_x group_y
      set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
    }
    lappend distances $nearest
    if {$nearest > $largest} {
      set largest $nearest
      set farthest $name
    }
  }
  set sorted [lsort -real $distances]
  set percentile [lindex $sorted [expr {int(ceil(0.95 * [llength $sorted])) - 1}]]
  list $largest $percentile $farthest
}

# Groups already in the layout, by the name between the prefix and the cell's function, each at the
# mean place of its cells.
proc spare_groups_in_layout {} {
  set functions {input_tie}
  foreach kit [array names ::spare_mix] {
    foreach {function master count} $::spare_mix($kit) { lappend functions $function }
  }
  set functions [lsort -unique $functions]
  set pattern "^spare_(.+)_([join $functions |])\\d+\$"
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName] -> group] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend places $group [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set groups {}
  dict for {group points} $places {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    lappend groups [list $group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [llength $points]]
  }
  return $groups
}
