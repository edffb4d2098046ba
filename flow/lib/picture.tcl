# Picture of a stage's layout, drawn by the open GUI from the stage's DEF

source [file join [file dirname [info script]] common.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(STAGE_DIR)/gadwall_htf.def
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]

# Cells in colour and the grid's upper straps hidden, so that the placement shows through. A
# routed stage shows its signal layers too.
set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] bottom_layer top_layer
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
if {[info exists ::env(PICTURE_ROUTED)]} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
    gui::set_display_controls "Layers/[[$tech findRoutingLayer $level] getName]" visible true
  }
} else {
  gui::set_display_controls "Layers/$bottom_layer" visible true
}
# accumulator flops, the band's units and the west column's units, highlighted by group
foreach {group patterns} [list 0 [list $accumulator_flops] 1 $band_units 2 $column_units] {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
}
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -width $width [file normalize $::env(STAGE_DIR)/gadwall_htf.png]
exit
