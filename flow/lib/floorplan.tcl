# Floorplan stage: scan flops, L outline, rows, taps, grid and pins

source [file join [file dirname [info script]] common.tcl]
set stage_dir $::env(STAGE_DIR)

read_libraries $slow_corner
read_verilog $::env(NETLIST)
link_design gadwall_htf

# scan flops first, so that the outline follows the scan netlist
source $flow_dir/lib/scan.tcl

# outline
# The die is a 4:3 box less the northeast notch, and the core is the same L set in by the margin.
# The width solves (W - 2mx)(H - 2my) - notch = cell area / utilization with H = 0.75 W.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_target [expr {$cell_area / $start_utilization}]
lassign $core_margin margin_x margin_y
set notch_share [expr {$notch_width_share * $notch_height_share}]
set a [expr {$outline_aspect * (1.0 - $notch_share)}]
set b [expr {-2.0 * ($margin_y + $outline_aspect * $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set die_x [expr {round($width / $outline_step_x) * $outline_step_x}]
set die_y [expr {round(($outline_aspect * $width - 2 * $margin_y) / $row_height) * $row_height + 2 * $margin_y}]
# A block whose outline was fixed at RTL freeze keeps it, and the solution above only reports the fit.
if {[info exists die_size]} {
  lassign $die_size die_x die_y
}
set die_notch_x [expr {$die_x - round($notch_width_share * $die_x / $outline_step_x) * $outline_step_x}]
set die_notch_y [expr {$die_y - round($notch_height_share * $die_y / $row_height) * $row_height}]
set core_x1 [expr {$die_x - $margin_x}]
set core_y1 [expr {$die_y - $margin_y}]
set core_notch_x [expr {$die_notch_x - $margin_x}]
set core_notch_y [expr {$die_notch_y - $margin_y}]

set die_polygon [list 0 0 $die_x 0 $die_x $die_notch_y $die_notch_x $die_notch_y $die_notch_x $die_y 0 $die_y]
set core_polygon [list $margin_x $margin_y $core_x1 $margin_y $core_x1 $core_notch_y \
  $core_notch_x $core_notch_y $core_notch_x $core_y1 $margin_x $core_y1]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site

set die_area [expr {$die_x * $die_y - ($die_x - $die_notch_x) * ($die_y - $die_notch_y)}]
set core_area [expr {($core_x1 - $margin_x) * ($core_y1 - $margin_y) - ($core_x1 - $core_notch_x) * ($core_y1 - $core_notch_y)}]
puts [format "outline: die %.3f x %.3f um, L area %.1f um2, notch %.3f x %.3f um (%.1f%% x %.1f%%)" \
  $die_x $die_y $die_area [expr {$die_x - $die_notch_x}] [expr {$die_y - $die_notch_y}] \
  [expr {100 * ($die_x - $die_notch_x) / $die_x}] [expr {100 * ($die_y - $die_notch_y) / $die_y}]]
puts [format "outline: core L %.1f um2 for %.1f um2 of scan netlist, utilization %.1f%%" \
  $core_area $cell_area [expr {100 * $cell_area / $core_area}]]

# tracks, taps and power grid
source $block_dir/floorplan.tcl
set_routing_layers -signal $signal_layers

# pins
# Every signal pin takes its layer and rectangle from release 1.2's abstract of the level, and the
# pin placer is not run, so that each release drops into the hole of release 1.2.
proc read_abstract {path} {
  set channel [open $path]
  set size {}
  set pins {}
  set name ""
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
      PIN { set name [lindex $words 1]; set use SIGNAL; set layer "" }
      USE { set use [string trimright [lindex $words 1] " ;"] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$name ne "" && $use ni {POWER GROUND} && ![dict exists $pins $name]} {
          dict set pins $name [list $layer {*}[lrange $words 1 4]]
        }
      }
      END { if {[lindex $words 1] eq $name} { set name "" } }
    }
  }
  close $channel
  return [list $size $pins]
}

lassign [read_abstract $project_dir/$pin_abstract] size pins

# The die comes from the level's own settings, so it is held to the abstract's SIZE here.
set dbu [$block getDbUnitsPerMicron]
lassign $size size_x size_y
if {$size eq "" || round($size_x * $dbu) != round($die_x * $dbu) || round($size_y * $dbu) != round($die_y * $dbu)} {
  error "pins: the die is $die_x x $die_y um, $pin_abstract $size_x x $size_y um"
}

set missing {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  if {![dict exists $pins $name]} { lappend missing $name; continue }
  lassign [dict get $pins $name] layer llx lly urx ury
  place_pin -pin_name $name -layer $layer -pin_size [list [expr {$urx - $llx}] [expr {$ury - $lly}]] \
    -location [list [expr {($llx + $urx) / 2.0}] [expr {($lly + $ury) / 2.0}]]
}
if {[llength $missing]} {
  error "pins: [llength $missing] ports have no pin in $pin_abstract, such as [join [lrange $missing 0 9] {, }]"
}
if {[dict size $pins] != $signal_ports} {
  error "pins: $pin_abstract has [dict size $pins] signal pins, the netlist $signal_ports"
}
puts "pins: [dict size $pins] pins placed at the rectangles of $pin_abstract"

save_stage $stage_dir
