# ECO stage: one repair round on the routed database, rerouting only what it touches

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/chains.tcl
source $block_dir/clock.tcl
source $block_dir/eco.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_timing_libraries
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $eco_dont_use
set block [ord::get_db_block]

# parasitics
# The round times on the flow's own extraction, never on a sign-off run's leftovers, so that a
# build from an empty folder makes the same fixes.
time_extracted $stage_dir
set misses [timing_misses]
puts "eco: before the round, misses $misses"

if {![llength $eco_edits] && [tcl::mathop::+ {*}[dict values $misses]] == 0} {
  puts "eco: nothing to repair, the routed database is kept as it is"
  save_stage $stage_dir
  write_chains $stage_dir/chains.tsv
  report_layout $stage_dir
  exit
}

# edits and repairs
# Each repair runs only for the kind of miss that it mends. Cells that stand unchanged are locked
# through legalization, so that only new and resized cells move and the untouched wiring stays.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
foreach edit $eco_edits {
  uplevel #0 $edit
}
if {[dict get $misses slew] + [dict get $misses capacitance] + [dict get $misses fanout] > 0} {
  repair_design -slew_margin $slew_margin
}
if {[dict get $misses setup] > 0} {
  repair_timing -setup -setup_margin $setup_margin
}
if {[dict get $misses hold] > 0} {
  repair_timing -hold -hold_margin $hold_margin
}

set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "eco: $changed cells new or changed"
global_route -end_incremental

# reroute
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $stage_dir/drc_route.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $filler_cells
global_connect
check_placement -verbose

set faults [routed_checks $stage_dir]
save_stage $stage_dir
write_chains $stage_dir/chains.tsv
time_extracted $stage_dir
report_layout $stage_dir
puts "eco: after the round, misses [timing_misses]"
if {$faults > 0} {
  error "eco: $faults antenna and router rule faults remain"
}
