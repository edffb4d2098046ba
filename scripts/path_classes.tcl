# Setup endpoints of a layout stage grouped into path classes, with the worst path of each

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $block_dir/clock.tcl
set out_dir $::env(OUT_DIR)
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0}]
file mkdir $out_dir

read_timing_libraries
read_db $::env(STAGE_DB)
set ::clock_tree_built [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
read_mode_constraints func
set_wire_rc -clock -layer $clock_wire_layer

# wires
# A routed stage is timed on its own extraction. At global route the stage's wires are estimated
# from the router's guides, as the route stage does.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt
  puts "classes: [count_markers $out_dir/congestion.rpt] gcell edges over capacity after global routing"
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# classes
# A class is the pipeline stage of the end register, its unit with indices dropped, and the
# register's name, so that the 32 row slices of one lane and stage count as one class.
proc stage_of {name} {
  foreach {stage patterns} $::pipeline_stages {
    if {[matches_any $name $patterns]} { return $stage }
  }
  return "other"
}

set classes [dict create]
foreach data_pin [all_registers -data_pins] {
  set name [string map {\\ ""} [get_full_name $data_pin]]
  if {[lindex [split $name /] end] ni {D}} continue
  set slack [get_property $data_pin slack_max]
  if {$slack eq "INF" || $slack eq ""} continue
  set register [lindex [split $name /] 0]
  regsub -all {\[[0-9]+\]} $register {} plain
  regsub {\$_[A-Z_]+$} $plain {} plain
  set class [list [stage_of $register] $plain]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create ends 0 failing 0 near 0 worst $slack worst_pin $data_pin]
  }
  dict with classes $class {
    incr ends
    if {$slack < 0} { incr failing }
    if {$slack < $margin} { incr near }
    if {$slack < $worst} { set worst $slack; set worst_pin $data_pin }
  }
}

# worst path of a class
# Cells between the launching register and the end register, with the delay of each cell and the
# wire into it, grouped by the cell's function: the master's name up to its drive strength. The
# logic delay runs from the launching clock pin to the end register's data pin.
proc path_cells {pin} {
  with_output_to_variable text { report_checks -to $pin -path_delay max -digits 3 }
  set start ""
  regexp -line {^Startpoint: (\S+)} $text -> start
  set start [string map {\\ ""} $start]
  set seen_start 0
  set launch_delay 0.0
  set cells [dict create]
  set order {}
  set data 0.0
  foreach line [split $text \n] {
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay arrival pin_name master]} {
      if {$seen_start && [string match "*data arrival time*" $line]} break
      continue
    }
    set inst [join [lrange [split [string map {\\ ""} $pin_name] /] 0 end-1] /]
    if {!$seen_start} {
      if {$inst eq $start} { set seen_start 1 }
      continue
    }
    if {$inst eq $start} { set launch_delay $delay; continue }
    if {![dict exists $cells $inst]} { lappend order $inst; dict set cells $inst [list $master 0.0] }
    lassign [dict get $cells $inst] master total
    dict set cells $inst [list $master [expr {$total + $delay}]]
  }
  # the end register's own input pin closes the path and is no stage of logic
  set last [lindex $order end]
  set order [lrange $order 0 end-1]
  set mix [dict create]
  set delay_of [dict create]
  set logic $launch_delay
  foreach inst $order {
    lassign [dict get $cells $inst] master total
    regexp {^([A-Za-z0-9]+?)x[0-9p]+} $master -> kind
    dict incr mix $kind
    dict set delay_of $kind [expr {([dict exists $delay_of $kind] ? [dict get $delay_of $kind] : 0.0) + $total}]
    set logic [expr {$logic + $total}]
  }
  set mix_text [join [lmap kind [lsort [dict keys $mix]] {
    format "%s %d (%.0f)" $kind [dict get $mix $kind] [dict get $delay_of $kind]
  }] ", "]
  list $start [llength $order] $logic $mix_text $text
}

set unit [expr {[sta::unit_scale time] < 1e-10 ? "ps" : "ns"}]
set table [open $out_dir/classes.tsv w]
puts $table "stage\tclass\tends\tfailing\tnear\tworst_$unit\tdepth\tlogic_$unit\tstart\tmix"
set paths [open $out_dir/classes.rpt w]
set sorted [lsort -real -index 1 [lmap class [dict keys $classes] { list $class [dict get $classes $class worst] }]]
foreach entry $sorted {
  set class [lindex $entry 0]
  dict with classes $class {}
  lassign [path_cells $worst_pin] start depth logic mix text
  lassign $class stage plain
  puts $table [join [list $stage $plain $ends $failing $near [format %.1f $worst] $depth [format %.1f $logic] $start $mix] \t]
  if {$worst < $margin} {
    puts $paths "Class $stage $plain: $ends ends, $failing below zero, $near below $margin $unit\n$text"
  }
}
close $table
close $paths
puts "classes: [dict size $classes] classes written to $out_dir/classes.tsv"
