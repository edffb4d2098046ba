# Picture of an ECO level's routed layout, with the patch and the spare islands highlighted

source [file join [file dirname [info script]] .. flow lib common.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(STAGE_DIR)/gadwall_htf.def
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]

# Cells shown and the upper straps hidden; signal layers dimmed so that the islands stand out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
lassign [split $signal_layers -] bottom_layer top_layer
gui::set_display_controls "Layers/$bottom_layer" visible true

# spare islands and the ID patch, highlighted by group
select -type Inst -name spare_* -highlight 0
select -type Inst -name eco_id_* -highlight 1
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -width $width [file normalize $::env(STAGE_DIR)/gadwall_htf.png]
exit
