# ECO round on a frozen level's final database: the level's netlist patch and the spare islands,
# with every start cell locked and only the nets whose pins changed routed again

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow lib common.tcl]
source $block_dir/clock.tcl
source $block_dir/eco.tcl
source $flow_dir/lib/chains.tcl
source $eco_dir/netlist.tcl
source $eco_dir/spares.tcl
set eco_level $::env(ECO_LEVEL)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_timing_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $eco_dont_use
set block [ord::get_db_block]

# start
set start_cells [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_cells $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set start_status $inst [$inst getPlacementStatus]
}
puts "eco: start with [dict size $start_cells] cells besides fill, from $::env(START_DB)"

# patch and spares
remove_fillers
global_route -start_incremental
index_registers
source $eco_dir/$eco_level/patch.tcl
place_eco_cells $eco_cells
puts "eco: patch of [llength $eco_cells] cells on [llength $eco_nets] nets"
set channel [open $stage_dir/patch_nets.txt w]
foreach net $eco_nets { puts $channel [$net getName] }
close $channel
create_spare_islands $::env(KIT)

# legalization of the new cells alone
dict for {inst state} $start_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $start_status {
  $inst setPlacementStatus $status
}

# reroute
# Only nets whose pins changed lose their wires; the router routes them and the spare ties anew.
foreach net $eco_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $stage_dir/drc_route.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# timing round
# Only a new path may call for repair. Start cells and nets are kept from it, so that it can
# size and buffer only what the patch added.
time_extracted $stage_dir
set new_pins [get_pins eco_id_*/*]
proc new_path_misses {pins} {
  dict create \
    setup [llength [find_timing_paths -through $pins -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $::setup_margin]] \
    hold [llength [find_timing_paths -through $pins -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::hold_margin]] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]
}
set misses [new_path_misses $new_pins]
puts "eco: after routing, misses on new paths and limits $misses"
if {[tcl::mathop::+ {*}[dict values $misses]] > 0} {
  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  foreach net [$block getNets] {
    if {$net ni $eco_nets && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  global_route -start_incremental
  if {[dict get $misses slew] + [dict get $misses capacitance] + [dict get $misses fanout] > 0} {
    repair_design -slew_margin $slew_margin
  }
  if {[dict get $misses setup] > 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[dict get $misses hold] > 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  foreach object $kept { $object setDoNotTouch 0 }
  dict for {inst state} $start_cells {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst status} $start_status {
    $inst setPlacementStatus $status
  }
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/drc_round.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  time_extracted $stage_dir
  puts "eco: after the timing round, misses on new paths and limits [new_path_misses $new_pins]"
}

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# results
set faults [routed_checks $stage_dir]
save_stage $stage_dir
write_chains $stage_dir/chains.tsv
report_layout $stage_dir
report_spare_islands
set changed 0
dict for {inst state} $start_cells {
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state} {
    puts "eco: start cell [$inst getName] changed"
    incr changed
  }
}
puts "eco: $changed start cells moved or resized"

# new paths
set paths [open $stage_dir/new_paths.rpt w]
foreach delay {max min} {
  with_output_to_variable text {
    report_checks -through [get_pins eco_id_hit/*] -path_delay $delay -format full_clock_expanded -digits 3
    report_checks -through [get_pins eco_id_release*/*] -path_delay $delay -digits 3
  }
  puts $paths $text
  set worst [lindex [find_timing_paths -through [get_pins eco_id_*/*] -path_delay $delay -group_path_count 1] 0]
  puts [format "eco: new paths, worst %s slack %.3f from %s to %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $worst slack] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $paths
if {$faults > 0} {
  error "eco: $faults antenna and router rule faults remain"
}
