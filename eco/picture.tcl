# Picture of a release 2.1 round: the final layout around the patch, with only the patch's nets
# drawn and the used spares and the flops that they serve highlighted, drawn by the open GUI from
# the ECO level's final DEF

source [file join [file dirname [info script]] .. flow lib common.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(STAGE_DIR)/gadwall_htf.def
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# the patch's nets, as the round listed them
set channel [open $::env(PATCH_NETS)]
set names [split [string trim [read $channel]]]
close $channel
set patch_nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL"} { lappend patch_nets $net }
}
if {![llength $patch_nets]} { error "picture: none of the patch's nets is in the layout" }

# the area: the spare gates that the patch drives the flops from, the three flops and the index
# flops, with a margin; the release bit's tie, in another group far off on IHP, is left out
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set used 0
  if {[string match spare_* $name] && ![string match *tie* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
  }
  if {$used || [string match {core.candidate_queue.cand_data\[2[678]\]*} $name]
      || [string match {core.candidate_queue.drain_index\[*} $name]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {[llength $xs] < 8} {
  puts "picture: the patch's gates and flops are not all found"
  exit 1
}
set units [$block getDbUnitsPerMicron]
set margin [expr {[info exists ::env(PICTURE_MARGIN_UM)] ? $::env(PICTURE_MARGIN_UM) * $units : 5 * $units}]
set area [list [microns [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] [microns [expr {[tcl::mathfunc::min {*}$ys] - $margin}]] \
  [microns [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] [microns [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]

# placement faint, only the patch's nets on the routing layers
lassign [split $signal_layers -] bottom_layer top_layer
set tech [[ord::get_db] getTech]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
  gui::set_display_controls "Layers/[[$tech findRoutingLayer $level] getName]" visible true
}
foreach net $patch_nets {
  select -type Net -name [$net getName] -highlight 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && [llength [lsearch -all -inline -not -exact [lmap iterm [$inst getITerms] { \
        expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }] ""]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [lsearch -exact $names [[$iterm getNet] getName]] >= 0} {
        select -type Inst -name $name -highlight 1
        break
      }
    }
  }
  if {[string match {core.candidate_queue.cand_data\[2[678]\]*} [string map {\\ ""} $name]]} {
    select -type Inst -name $name -highlight 2
  }
}
save_image -area $area -width $width [file normalize $::env(OUT)]
exit
