# Slice plan of the accumulator and the placement of its flops

# Boxes of the (row, bin) slices in microns, as a dict keyed by "row bin".
# Bins 0 to west_arm_bins - 1 stand as tall columns in the west arm, the rest as short columns
# under the notch, and row 0 lies at the bottom of each column. The peak-finder band along the
# south edge and the column of row slices along the west edge are kept out of the grid.
# Both parts are cut at the notch, and the taller part is cut down until every slice has the
# same area.
proc slice_plan {rows band_height column_width} {
  lassign [core_outline] x0 y0 x1 y1 notch_x notch_y
  set west_bins $::west_arm_bins
  set east_bins [expr {$::accumulator_bins - $west_bins}]
  set grid_x0 [expr {$x0 + $column_width}]
  set grid_y0 [expr {$y0 + $band_height}]
  set west_width [expr {($notch_x - $grid_x0) / $west_bins}]
  set east_width [expr {($x1 - $notch_x) / $east_bins}]
  set west_height [expr {$y1 - $grid_y0}]
  set east_height [expr {$notch_y - $grid_y0}]
  if {$west_width * $west_height > $east_width * $east_height} {
    set west_height [expr {$east_width * $east_height / $west_width}]
  } else {
    set east_height [expr {$west_width * $west_height / $east_width}]
  }
  set plan {}
  for {set bin 0} {$bin < $::accumulator_bins} {incr bin} {
    if {$bin < $west_bins} {
      set left [expr {$grid_x0 + $bin * $west_width}]
      set width $west_width
      set band [expr {$west_height / $rows}]
    } else {
      set left [expr {$notch_x + ($bin - $west_bins) * $east_width}]
      set width $east_width
      set band [expr {$east_height / $rows}]
    }
    for {set row 0} {$row < $rows} {incr row} {
      set bottom [expr {$grid_y0 + $row * $band}]
      dict set plan "$row $bin" [list $left $bottom [expr {$left + $width}] [expr {$bottom + $band}]]
    }
  }
  return $plan
}

# Accumulator flops by slice, as a dict keyed by "row bin". Cells that repairs add are named
# after their loads, so the master must be a scan flop too.
proc accumulator_flops {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match $::scan_flop_masters [[$inst getMaster] getName]] && [string match $::accumulator_flops $name] && [regexp $::accumulator_flop_regex $name -> row bit]} {
      dict lappend slices "$row [expr {$bit / $::accumulator_layers}]" $inst
    }
  }
  return $slices
}

# Area of the cells whose names match the patterns, in square microns.
proc unit_area {patterns} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[matches_any [$inst getName] $patterns]} {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}
