# Spare groups on a grid, planned and placed into a placed or routed layout of a level

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/lib/spares.tcl
set kit $::env(KIT)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_libraries $slow_corner
if {[info exists ::env(SPARE_DEF)]} {
  read_def $::env(SPARE_DEF)
} else {
  read_db $::env(SPARE_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# areas
# The start is the floorplan's scan netlist, taps aside, as the floorplan check counts it.
lassign [core_outline] x0 y0 x1 y1 notch_x notch_y
set core_area [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $notch_x) * ($y1 - $notch_y)}]
set floorplan_def [read [open $::env(FLOORPLAN_DEF)]]
set start_area 0.0
foreach {match master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $floorplan_def [string first "\nCOMPONENTS" $floorplan_def] [string first "\nEND COMPONENTS" $floorplan_def]]] {
  set master [[ord::get_db] findMaster $master]
  if {[$master getType] ni {CORE_WELLTAP CORE_ENDCAP ENDCAP}} {
    set start_area [expr {$start_area + [area_of $master]}]
  }
}
set layout_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match spare_* [$inst getName]]} continue
  set layout_area [expr {$layout_area + [area_of [$inst getMaster]]}]
}
puts [format "spares: core L %.1f um2, start %.1f um2 (%.2f%%), layout %.1f um2 (%.2f%%) before spares" \
  $core_area $start_area [expr {100 * $start_area / $core_area}] $layout_area [expr {100 * $layout_area / $core_area}]]

# registers
set registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend registers [list [string map {\\ ""} [$inst getName]] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
puts "spares: [llength $registers] registers"

# groups that the layout holds already
set standing [spare_groups_in_layout]
if {[llength $standing]} {
  lassign [spare_reach $registers $standing] largest percentile farthest
  puts [format "spares: %d groups in the layout with %d cells, reach max %.1f um, 95%% %.1f um (%s)" [llength $standing] \
    [tcl::mathop::+ {*}[lmap group $standing { lindex $group 3 }]] $largest $percentile $farthest]
}

# plans
# Each pitch and group size is reported as planned, with the groups at their grid places.
set table [open $stage_dir/plans.tsv w]
puts $table "pitch_um\tsize\tcolumns\trows\ttile_um\tgroups\tcells\tarea_um2\tstart_share\tlayout_share\treach_max_um\treach_p95_um\tfarthest"
foreach {pitch size} $::env(SPARE_PLAN) {
  lassign [spare_grid $pitch] columns rows width height points
  lassign [spare_group_cost $kit $size] group_cells group_area
  set groups [llength $points]
  set area [expr {$groups * $group_area}]
  lassign [spare_reach $registers $points] largest percentile farthest
  set start_share [expr {100 * ($start_area + $area) / $core_area}]
  set layout_share [expr {100 * ($layout_area + $area) / $core_area}]
  puts [format "spares: plan pitch %5.1f um %-4s %d x %d tiles of %.1f x %.1f um, %3d groups, %5d cells, %9.2f um2, start %.2f%%, layout %.2f%%, reach max %.1f um, 95%% %.1f um (%s)" \
    $pitch $size $columns $rows $width $height $groups [expr {$groups * $group_cells}] $area $start_share $layout_share $largest $percentile $farthest]
  puts $table [join [list $pitch $size $columns $rows [format "%.1fx%.1f" $width $height] $groups [expr {$groups * $group_cells}] \
    [format %.2f $area] [format %.2f $start_share] [format %.2f $layout_share] [format %.1f $largest] [format %.1f $percentile] $farthest] \t]
}
close $table

if {![info exists ::env(SPARE_PITCH)]} { exit }

# groups
set size $::env(SPARE_SIZE)
lassign [spare_grid $::env(SPARE_PITCH)] columns rows width height points
spare_free_sites
set spare_cells {}
foreach point $points {
  lassign $point name x y
  lappend spare_cells {*}[create_spare_group $name $x $y $kit $size]
}
# A floorplan's cells are not placed yet, and the placement check would stop on each of them.
set unplaced [llength [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : $inst} }]]
if {$unplaced} {
  puts "spares: $unplaced cells not placed yet, placement not checked"
} else {
  check_placement -verbose
}

# groups as placed
set table [open $stage_dir/spares.tsv w]
puts $table "group\tplanned_x\tplanned_y\tcells\tarea_um2\tcentre_x\tcentre_y\tspread_x\tspread_y\toffset_um"
set placed {}
set total_area 0.0
set flops 0
set widest 0.0
foreach point $points {
  lassign $point name planned_x planned_y
  set xs {}
  set ys {}
  set area 0.0
  set cells [lmap inst $spare_cells { expr {[string match spare_${name}_* [$inst getName]] ? $inst : [continue]} }]
  foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {$area + [area_of [$inst getMaster]]}]
    if {[string match *_flop* [$inst getName]]} { incr flops }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend placed [list $name $x $y]
  set total_area [expr {$total_area + $area}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set widest [expr {max($widest, $spread_x, $spread_y)}]
  puts $table [join [list $name [format %.1f $planned_x] [format %.1f $planned_y] [llength $cells] [format %.2f $area] \
    [format %.1f $x] [format %.1f $y] [format %.1f $spread_x] [format %.1f $spread_y] \
    [format %.2f [expr {hypot($x - $planned_x, $y - $planned_y)}]]] \t]
}
close $table
lassign [spare_reach $registers $placed] largest percentile farthest
puts [format "spares: placed %d groups of %s size on a %.1f x %.1f um grid, %d cells (%d flops), %.2f um2, widest group %.1f um" \
  [llength $placed] $size $width $height [llength $spare_cells] $flops $total_area $widest]
puts [format "spares: start share %.2f%% with spares (%.2f%% without), layout share %.2f%% (%.2f%%)" \
  [expr {100 * ($start_area + $total_area) / $core_area}] [expr {100 * $start_area / $core_area}] \
  [expr {100 * ($layout_area + $total_area) / $core_area}] [expr {100 * $layout_area / $core_area}]]
puts [format "spares: reach to the placed groups, max %.1f um, 95%% %.1f um (%s)" $largest $percentile $farthest]

save_stage $stage_dir
