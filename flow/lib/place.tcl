# Placement stage: accumulator slices, timing-driven global placement, repair and legalization

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/slices.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_libraries $slow_corner
read_db $::env(FLOORPLAN_DB)

# constraints
# Every name query of the SDC is repeated for each of its patterns, so that a constraint that
# matches nothing stops the run.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {$word eq "-of_objects" || $word eq "-quiet"} {
        return [uplevel 1 [list sdc_QUERY {*}$args]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [uplevel 1 [list sdc_QUERY -quiet {*}$options $pattern]]]} {
        lappend ::unmatched "QUERY $options $pattern"
      }
    }
    uplevel 1 [list sdc_QUERY {*}$args]
  }]
}
read_mode_constraints func
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename sdc_$query $query
}
if {[llength $unmatched]} {
  error "constraints: nothing matches [join $unmatched {, }]"
}
set_dont_use $dont_use_cells

# Endpoints timed by a set_max_delay alone, such as the reset synchronizers' inputs, count as
# constrained, as in sign-off.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $report \n] {
  if {![string match "  *" $line]} continue
  set name [string trim $line]
  set object [get_pins -quiet $name]
  if {![llength $object]} { set object [get_ports -quiet $name] }
  set path [lindex [find_timing_paths -to $object -path_delay max] 0]
  if {$path eq "" || [$path is_unconstrained]} { lappend unconstrained $name }
}
if {[llength $unconstrained]} {
  error "constraints: [llength $unconstrained] unconstrained endpoints, such as [join [lrange $unconstrained 0 9] {, }]"
}
with_output_to_variable report { check_setup -verbose -no_clock -loops -generated_clocks }
if {[string trim $report] ne ""} {
  puts $report
  error "constraints: check_setup found unclocked registers, loops or detached generated clocks"
}

# accumulator slices
# Each flop is set on a free site of its slice and marked FIRM, so that placement, repair and
# routing leave it there. The band and column are sized for their units at the start utilization.
set block [ord::get_db_block]
set flops [accumulator_flops]
set rows [expr {1 + [tcl::mathfunc::max {*}[lmap slice [dict keys $flops] { lindex $slice 0 }]]}]
lassign [core_outline] x0 y0 x1 y1 notch_x notch_y
set band_height [expr {[unit_area $band_units] / ($start_utilization * ($x1 - $x0))}]
set column_width [expr {[unit_area $column_units] / ($start_utilization * ($y1 - $y0 - $band_height))}]
set plan [slice_plan $rows $band_height $column_width]
puts [format "slices: %d rows by %d bins, band %.2f um, column %.2f um, %d flops" \
  $rows $accumulator_bins $band_height $column_width [llength [concat {*}[dict values $flops]]]]
set plan_file [open $stage_dir/slices.tsv w]
puts $plan_file "row\tbin\tx0\ty0\tx1\ty1"
dict for {slice box} $plan {
  puts $plan_file [join [concat $slice [lmap value $box { format %.4f $value }]] \t]
}
close $plan_file

proc nearest_row {rows goal first second} {
  expr {abs([lsearch $rows $first] - $goal) - abs([lsearch $rows $second] - $goal)}
}

set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
  set taken([[$row getBBox] yMin]) {}
  set row_at([[$row getBBox] yMin]) $row
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
dict for {slice insts} $flops {
  lassign [lmap value [dict get $plan $slice] { expr {round($value * $dbu)} }] left bottom right top
  set slice_rows [lsort -integer [lmap y [array names row_at] {
    expr {$y >= $bottom && $y + [[$row_at($y) getBBox] dy] <= $top ? $y : [continue]}
  }]]

  # The flops stand in a small grid shaped like the slice, as many across as fit.
  set count [llength $insts]
  set width [[[lindex $insts 0] getMaster] getWidth]
  set across [expr {int(ceil(sqrt($count * double($right - $left) / ($top - $bottom))))}]
  set across [expr {max(1, min($across, $count, ($right - $left) / $width))}]
  set down [expr {int(ceil(double($count) / $across))}]
  if {$down > [llength $slice_rows]} {
    error "slices: slice $slice has [llength $slice_rows] rows for $down rows of flops"
  }

  set index 0
  foreach inst $insts {
    set goal_row [expr {int(($index / $across + 0.5) * [llength $slice_rows] / $down)}]
    set width [[$inst getMaster] getWidth]
    set goal_x [expr {$left + (($index % $across) + 0.5) * ($right - $left) / $across - $width / 2}]
    set found ""
    foreach y [lsort -command [list nearest_row $slice_rows $goal_row] $slice_rows] {
      set row $row_at($y)
      set site [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      set goal [expr {$origin + round(double($goal_x - $origin) / $site) * $site}]
      for {set step 0} {$found eq "" && $step * $site <= $right - $left} {incr step} {
        foreach x [list [expr {$goal + $step * $site}] [expr {$goal - $step * $site}]] {
          if {$x < $left || $x + $width > $right} continue
          set free 1
          foreach span $taken($y) {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
          }
          if {$free} { set found $x; break }
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      error "slices: no free site for [$inst getName] in slice $slice"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $found $y
    $inst setPlacementStatus FIRM
    lappend taken($y) [list $found [expr {$found + $width}]]
    incr index
  }
}

# tie nets
# Tie cells with more loads than the kit lets one pin drive, such as the one that synthesis gave
# the reset pins of flops without a reset, are found here and split after global placement.
set tie_limits {}
foreach inst [$block getInsts] {
  if {![is_tie_cell [$inst getMaster]] || [$inst getName] eq "scan_tie_low"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set limit [sta::max_fanout_check_limit [get_pins [$inst getName]/[[$iterm getMTerm] getName]] max]
    if {[llength [[$iterm getNet] getITerms]] - 1 > $limit} {
      dict set tie_limits [$inst getName] [expr {min($scan_tie_fanout, int($limit))}]
    }
  }
}
set_dont_touch [get_nets scan_tie_low]

# global placement
# Where the row bands step down into the east arm, the wires of the upper rows, the row select of
# the last west bins and the peak compares across the fold all turn the inner corner of the notch.
# Cells packed into that corner add their own pins there, so global placement keeps the density
# low in the three squares around it. The caps are lifted before legalization, which would
# otherwise refuse the fixed accumulator flops beneath them. With the north and east squares alone,
# one gcell edge southwest of the corner stayed a track over capacity on IHP.
if {[info exists notch_corner_density]} {
  lassign $notch_corner_density reach density
  set corner_blockages [list \
    [create_blockage -region [list [expr {$notch_x - $reach}] $notch_y $notch_x [expr {$notch_y + $reach}]] -max_density $density] \
    [create_blockage -region [list $notch_x [expr {$notch_y - $reach}] [expr {$notch_x + $reach}] $notch_y] -max_density $density] \
    [create_blockage -region [list [expr {$notch_x - $reach}] [expr {$notch_y - $reach}] $notch_x $notch_y] -max_density $density]]
}
# Other boxes of the block's own, each with its cap, are held the same way.
if {[info exists density_caps]} {
  foreach {box density} $density_caps {
    lappend corner_blockages [create_blockage -region $box -max_density $density]
  }
}
global_placement -timing_driven -density $place_density
if {[info exists corner_blockages]} {
  foreach blockage $corner_blockages { odb::dbBlockage_destroy $blockage }
}

# scan tie split
# Each tile of the core gets ties of its own amid the net's loads, up to the fanout given, so that
# these wires stay short. Repairs leave the new nets as they are, since they would give every pin
# its own tie.
proc split_tie {net_name cell_prefix net_prefix first fanout} {
  set block [ord::get_db_block]
  unset_dont_touch [get_nets $net_name]
  set tie_net [$block findNet $net_name]
  set driver [$tie_net getFirstOutput]
  set tie_inst [$driver getInst]
  set tie_master [$tie_inst getMaster]
  set tie_pin [[$driver getMTerm] getName]
  set tile [expr {round($::scan_tie_tile * [$block getDbUnitsPerMicron])}]
  set tiles {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] eq $tie_inst} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
  }
  set groups {}
  dict for {key iterms} $tiles {
    for {set start 0} {$start < [llength $iterms]} {incr start $fanout} {
      lappend groups [lrange $iterms $start [expr {$start + $fanout - 1}]]
    }
  }
  set index $first
  foreach iterms $groups {
    set net [odb::dbNet_create $block ${net_prefix}_$index]
    set tie [odb::dbInst_create $block $tie_master ${cell_prefix}_$index]
    [$tie findITerm $tie_pin] connect $net
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      $iterm disconnect
      $iterm connect $net
    }
    $tie setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $tie setPlacementStatus PLACED
    set_dont_touch [get_nets ${net_prefix}_$index]
    incr index
  }
  odb::dbInst_destroy $tie_inst
  odb::dbNet_destroy $tie_net
  return $index
}

# scan ties
# The scan data pins share one tie until the chains are stitched.
set count [split_tie scan_tie_low scan_tie_low scan_tie_low 0 $scan_tie_fanout]
puts "scan: $count ties for the scan data pins"

# other ties
# Global placement's repair has fanned each large tie out through buffers and inverters, each of
# the last ones amid at most the kit's limit of loads. Each of those last cells gives way to a tie
# cell of the constant that it drove, at its own place and on its own net, and the cells above it
# go, so that every wire of the tree below the last level stays as placed. A buffer that drives a
# port stays, since sign-off wants one at every port.
proc tie_value {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  set function ""
  foreach pin [get_lib_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} { set function [get_property $pin function] }
  }
  if {$function ni {0 1}} { error "ties: [$master getName] has no constant output" }
  return $function
}

set tie_masters {}
set replaced {}
set removed {}
dict for {tie_name fanout} $tie_limits {
  set tie [$block findInst $tie_name]
  set value [tie_value [$tie getMaster]]
  dict set tie_masters $value [$tie getMaster]
  set queue [list [list $tie $value]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item cell value
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set loads 0
      foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set next [$sink getInst]
        set kind [cell_kind [$next getMaster]]
        set driven [lmap iterm [$next getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
        if {$kind eq "other" || [llength [concat {*}[lmap net $driven { $net getBTerms }]]]} {
          incr loads
          continue
        }
        lappend queue [list $next [expr {$kind eq "inverter" ? !$value : $value}]]
      }
      if {$cell ne $tie} {
        if {$loads} { lappend replaced [list $cell $value] } else { lappend removed $cell }
      }
    }
  }
}
foreach cell $removed {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
  }
  odb::dbInst_destroy $cell
}
set index 0
set tie_nets {}
foreach item $replaced {
  lassign $item cell value
  if {![dict exists $tie_masters $value]} {
    dict set tie_masters $value [[ord::get_db] findMaster [lindex [expr {$value ? $tie_high_cell : $tie_low_cell}] 0]]
  }
  set output [lindex [lmap iterm [$cell getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  set location [$cell getLocation]
  foreach iterm [$cell getITerms] {
    set input_net [$iterm getNet]
    $iterm disconnect
    if {$input_net ne "NULL" && $input_net ne $net && ![llength [$input_net getITerms]]} { odb::dbNet_destroy $input_net }
  }
  odb::dbInst_destroy $cell
  set tie [odb::dbInst_create $block [dict get $tie_masters $value] tie_$index]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  lappend tie_nets [$net getName]
  incr index
}
foreach name $tie_nets { set_dont_touch [get_nets $name] }
# The first tie keeps the loads that it drove itself, and goes if it has none left.
foreach tie_name [dict keys $tie_limits] {
  set tie [$block findInst $tie_name]
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      set_dont_touch [get_nets [$net getName]]
    } else {
      $iterm disconnect
      odb::dbNet_destroy $net
      odb::dbInst_destroy $tie
      break
    }
  }
}
if {[dict size $tie_limits]} {
  puts "ties: [llength $removed] tree cells removed, [llength $replaced] last cells replaced by ties in place"
}

# release ties
# Repair drops tie cells whose loads a neighbouring tie can serve. Each bit of the release field
# must keep its own tie and net, so that a metal-only change can move one bit, so both are held.
foreach inst [$block getInsts] {
  if {![string match *release_tie* [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
}

# repair
# Every port that switches gets a buffer of its own, as sign-off wants; clock and constant ports
# are left out.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# spares
# Groups of unused cells on a grid, for metal-only changes, placed into free sites once every
# other cell stands, so that none of them moves. Their inputs sit on ties of their own.
source $flow_dir/lib/spares.tcl
lassign [spare_grid $spare_pitch] columns rows tile_width tile_height points
spare_free_sites
set spare_cells {}
foreach point $points {
  lassign $point name x y
  lappend spare_cells {*}[create_spare_group $name $x $y $::env(KIT) $spare_size]
}
set spare_area [tcl::mathop::+ {*}[lmap inst $spare_cells { expr {[microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]} }]]
puts [format "spares: %d groups of %s size on %d x %d tiles of %.1f x %.1f um, %d cells, %.2f um2" \
  [llength $points] $spare_size $columns $rows $tile_width $tile_height [llength $spare_cells] $spare_area]
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

save_stage $stage_dir
report_layout $stage_dir
