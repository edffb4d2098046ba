# Routing stage: global route, repair, antennas, detailed route and fill

source [file join [file dirname [info script]] common.tcl]
source $block_dir/clock.tcl
source $block_dir/eco.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_timing_libraries
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $eco_dont_use
set_wire_rc -clock -layer $clock_wire_layer

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Congestion rounds are given as a number, which keeps the router from ending them early while
# edges are still over their adjusted capacity.
file delete $stage_dir/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt
puts "route: [count_markers $stage_dir/congestion.rpt] gcell edges over capacity after global routing"
estimate_parasitics -global_routing
report_layout $stage_dir

# repair on global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete $stage_dir/congestion.rpt
global_route -end_incremental
puts "route: [count_markers $stage_dir/congestion.rpt] gcell edges over capacity after repair"

# antennas
# Diodes go in on the global routes, so that detailed routing wires them with the rest. The
# router mends what is left with bridges.
if {$antenna_diode ne ""} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement -verbose
}

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $stage_dir/drc_route.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# final checks
set faults [routed_checks $stage_dir]
save_stage $stage_dir

# routed timing
time_extracted $stage_dir
report_layout $stage_dir
report_clocks $stage_dir
puts "route: misses on extracted wires: [timing_misses]"
if {$faults > 0} {
  error "route: $faults antenna and router rule faults remain"
}
