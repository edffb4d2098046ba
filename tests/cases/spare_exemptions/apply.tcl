# One fault in a copy of a final database, placed and routed as the ECO round places and routes

source [file join [file dirname [info script]] .. .. .. flow lib common.tcl]
source $project_dir/eco/netlist.tcl
read_db $::env(IN_DIR)/gadwall_htf.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc instance {name} {
  foreach inst [$::block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} { return $inst }
  }
  error "fault: no cell $name"
}

proc pin {name} {
  set slash [string last / $name]
  set iterm [[instance [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "fault: no pin $name" }
  return $iterm
}

set new_cells {}
set changed_nets {}

proc add_cell {master name} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::new_cells $inst
  return $inst
}

proc add_net {name} {
  odb::dbNet_create $::block $name
}

# Moves a pin to another net. Spare cells and tie nets carry a keep that refuses the edit, so it
# is lifted first.
proc move {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  foreach old_or_new [list [$iterm getNet] $net] {
    if {$old_or_new eq "NULL"} continue
    $old_or_new setDoNotTouch 0
    if {$old_or_new ni $::changed_nets} { lappend ::changed_nets $old_or_new }
  }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc tie_low {iterm name} {
  set tie [add_cell TIELOx1_ASAP7_75t_R $name]
  set net [add_net ${name}_out]
  move [$tie findITerm L] $net
  move $iterm $net
}

set start_status [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { dict set start_status $inst [$inst getPlacementStatus] }
}
remove_fillers
global_route -start_incremental

# fault
# The clean copy takes none, so that it goes through the same steps as the faulty ones.
if {$::env(FAULT) ne ""} { source $::env(FAULT) }
puts "fault: [llength $new_cells] new cells, [llength $changed_nets] nets changed"

# placement and routing of the changed nets
if {[llength $new_cells]} { place_eco_cells $new_cells }
dict for {inst status} $start_status { $inst setPlacementStatus LOCKED }
detailed_placement
dict for {inst status} $start_status { $inst setPlacementStatus $status }
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $filler_cells
global_connect

file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/gadwall_htf.odb
write_def $::env(OUT_DIR)/gadwall_htf.def
