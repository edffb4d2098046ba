# Picture of a stage's layout, drawn by the open GUI from the stage's DEF

source [file join [file dirname [info script]] common.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(STAGE_DIR)/gadwall_htf.def

# Cells in colour and the grid's upper straps hidden, so that the placement shows through.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/[lindex [split $signal_layers -] 0]" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
# accumulator flops, the band's units and the west column's units, highlighted by group
foreach {group patterns} [list 0 [list $accumulator_flops] 1 $band_units 2 $column_units] {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
}
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -width 1400 [file normalize $::env(STAGE_DIR)/gadwall_htf.png]
exit
