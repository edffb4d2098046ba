# Clock tree stage: gates in their banks, trees for clk and cfg_clk, timing repair

source [file join [file dirname [info script]] common.tcl]
source $block_dir/clock.tcl
source $block_dir/eco.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_timing_libraries
read_db $::env(STITCH_DB)
read_flow_constraints
set_dont_use $eco_dont_use
set block [ord::get_db_block]

# clock gates
# Each gate moves to the median of its loads, so that its subtree starts from the middle of the
# cells it clocks. A gate that clocks other gates moves after them, so that a row gate lands among
# its group gates where they stand in their bins, not where synthesis left them.
proc gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}

set pending [lmap inst [$block getInsts] { expr {[string match $clock_gate_masters [[$inst getMaster] getName]] ? $inst : [continue]} }]
while {[llength $pending]} {
  set later {}
  foreach gate $pending {
    set loads [gate_loads $gate]
    if {![llength $loads]} continue
    if {[llength [lmap load $loads { expr {$load in $pending ? $load : [continue]} }]]} {
      lappend later $gate
      continue
    }
    set xs [lsort -integer [lmap load $loads { lindex [$load getLocation] 0 }]]
    set ys [lsort -integer [lmap load $loads { lindex [$load getLocation] 1 }]]
    set middle [expr {[llength $loads] / 2}]
    $gate setLocation [lindex $xs $middle] [lindex $ys $middle]
  }
  if {[llength $later] == [llength $pending]} { error "clock gates: [llength $later] gates clock each other" }
  set pending $later
}
detailed_placement

# clock tree
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set leaf_option [expr {[info exists clock_leaf_buffer] ? [list -sink_clustering_buffer $clock_leaf_buffer] : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_cluster_diameter {*}$leaf_option \
  -max_skew $clock_port_skew -max_slew $clock_max_slew
report_cts

# A clock that the builder left without a buffer drives its registers straight from the port, and
# sign-off fails it for want of a tree. Such a clock gets one buffer of its own.
foreach port {clk cfg_clk} {
  set net [[$block findBTerm $port] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [cell_kind $master] eq "other" && ![string match $clock_gate_masters [$master getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks]} {
    puts "clocks: $port drives [llength $sinks] registers unbuffered, one buffer added"
    insert_buffer -net [$net getName] -buffer_cell [lindex $clock_buffers 0] -buffer_name ${port}_mend -net_name ${port}_mend
  }
}

# timing repair
# Port budgets count from the registers' mean arrival, so the SDC is read again on the tree.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clocks $stage_dir
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage $stage_dir
report_clocks $stage_dir
report_layout $stage_dir
