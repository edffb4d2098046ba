# Spare-cell islands for later metal-only fixes

# islands: name and the registers of the units that each serves, by RTL name
# The accumulator is split at the notch by bin (bit / layers), west arm and east arm.
set spare_islands {
  slices    {core.slice*}
  fronts    {core.input_stage.* core.front0.* core.front1.*}
  grid_west {accumulator west}
  grid_east {accumulator east}
  band      {core.row_scanner.* core.peak_finder.*}
  queue     {core.candidate_queue.*}
  slave     {config_slave.* core_control.*}
}

# mix of one island: function, cell and count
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

# Every spare input, the flops' clock and reset included, is tied low, at most eight to a tie.
set spare_tie(asap7) {TIELOx1_ASAP7_75t_R L}
set spare_tie(ihp) {sg13g2_tielo L_LO}
set spare_tie_fanout 8

proc island_registers {units} {
  set block [ord::get_db_block]
  set registers {}
  if {[lindex $units 0] eq "accumulator"} {
    set west [expr {[lindex $units 1] eq "west"}]
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[string match $::accumulator_flops $name] && [regexp $::accumulator_flop_regex $name -> row bit]} {
        if {($bit / $::accumulator_layers < $::west_arm_bins) == $west} { lappend registers $inst }
      }
    }
    return $registers
  }
  foreach inst [$block getInsts] {
    if {[matches_any [$inst getName] $units] && [[$inst getMaster] isSequential]} { lappend registers $inst }
  }
  return $registers
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cells of each island start in a small block at the centre of its registers, and the
# legalization that follows spreads them over the free sites around it.
proc create_spare_islands {kit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ::spare_cells {}
  set ::spare_nets {}
  set ::island_centres {}
  foreach {island units} $::spare_islands {
    set registers [island_registers $units]
    if {![llength $registers]} { error "spares: island $island serves no registers" }
    set xs {}
    set ys {}
    foreach inst $registers {
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
    set x0 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y0 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    dict set ::island_centres $island [list $x0 $y0]

    set cells {}
    set inputs {}
    foreach {function master count} $::spare_mix($kit) {
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} { error "spares: no cell $master" }
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $cell spare_${island}_$function$index]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
      }
    }
    lassign $::spare_tie($kit) tie_master tie_pin
    set ties [expr {([llength $inputs] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    for {set index 0} {$index < $ties} {incr index} {
      set name spare_${island}_input_tie$index
      set inst [odb::dbInst_create $block [$db findMaster $tie_master] $name]
      set net [odb::dbNet_create $block ${name}_out]
      [$inst findITerm $tie_pin] connect $net
      foreach iterm [lrange $inputs [expr {$index * $::spare_tie_fanout}] [expr {($index + 1) * $::spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend cells $inst
      lappend ::spare_nets $net
    }

    set column 0
    set line 0
    set width [expr {4 * $row_height}]
    foreach inst $cells {
      $inst setLocation [expr {round($x0 + ($column - 4) * $width)}] [expr {round($y0 + ($line - 4) * $row_height)}]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr column
      if {$column == 8} {
        set column 0
        incr line
      }
    }
    lappend ::spare_cells {*}$cells
  }
}

# Islands as placed: cells, area and centre, and for each island's units the register that lies
# farthest from its nearest island.
proc report_spare_islands {} {
  set block [ord::get_db_block]
  set total_cells 0
  set total_area 0.0
  set placed {}
  foreach {island units} $::spare_islands {
    set xs {}
    set ys {}
    set area 0.0
    set count 0
    foreach inst $::spare_cells {
      if {![string match spare_${island}_* [$inst getName]]} continue
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr count
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    dict set placed $island [list $x $y]
    puts [format "spares: island %-10s %3d cells  %9.2f um2  centre (%.1f, %.1f) um  spread %.1f x %.1f um" $island $count $area \
      [microns $x] [microns $y] [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
      [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
  }
  puts [format "spares: %d cells, %.2f um2 in %d islands" $total_cells $total_area [dict size $placed]]
  foreach {island units} $::spare_islands {
    set farthest 0.0
    set far_name ""
    foreach inst [island_registers $units] {
      lassign [centre $inst] x y
      set nearest Inf
      dict for {other point} $placed {
        lassign $point px py
        set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set far_name [string map {\\ ""} [$inst getName]]
      }
    }
    puts [format "spares: units of %-10s farthest register %.1f um from an island (%s)" $island [microns $farthest] $far_name]
  }
}
