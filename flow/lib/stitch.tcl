# Stitch stage: scan chains by location, the scan_en tree and legalization

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/chains.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_timing_libraries
read_db $::env(PLACE_DB)
read_flow_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# scan ties
set ties 0
foreach net [$block getNets] {
  if {![string match scan_tie_low* [$net getName]]} continue
  unset_dont_touch [get_nets [$net getName]]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    odb::dbInst_destroy [$driver getInst]
    incr ties
  }
  odb::dbNet_destroy $net
}
puts "scan: $ties ties removed"

# scan flops by clock
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match $scan_flop_masters [[$inst getMaster] getName]]} continue
  dict lappend flops_by_clock [clock_port [[$inst findITerm CLK] getNet]] $inst
}
foreach clock [dict keys $flops_by_clock] {
  if {$clock ni $scan_chain_clocks} {
    error "scan: [llength [dict get $flops_by_clock $clock]] scan flops on clock \"$clock\", which has no chain"
  }
}

# walk order
# Flops are taken in stripes of rows, west to east and back, so that neighbours on a chain sit
# close. A stripe of h = sqrt(3 A / n) balances the stripes' length against the zigzag within
# them, for n flops spread over an area A.
lassign [core_outline] x0 y0 x1 y1 notch_x notch_y
set core_area [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $notch_x) * ($y1 - $notch_y)}]
proc walk_order {insts area} {
  lassign [core_outline] x0 y0
  set stripe [expr {max($::row_height, sqrt(3.0 * $area / [llength $insts]))}]
  set stripe [expr {round($stripe / $::row_height) * $::row_height}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set index [expr {int(([microns $y] - $y0) / $stripe)}]
    set along [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -index 2 $keyed]]
  lmap item [lsort -integer -index 0 $sorted] { lindex $item 3 }
}

# chain members
# Each clock's walk is cut into as many chains as it has, in order, so that each chain keeps to
# one band of the core.
set members {}
foreach clock [lsort -unique $scan_chain_clocks] {
  set chains [lsearch -all $scan_chain_clocks $clock]
  set order [walk_order [dict get $flops_by_clock $clock] $core_area]
  set count [llength $order]
  for {set part 0} {$part < [llength $chains]} {incr part} {
    set first [expr {$part * $count / [llength $chains]}]
    set last [expr {($part + 1) * $count / [llength $chains] - 1}]
    dict set members [lindex $chains $part] [lrange $order $first $last]
  }
}

# chain ends
# In functional use scan_out shows the last flop of its chain. A flop that no reset reaches, such as
# a row value behind the unreset shadow, stays unknown until the configuration is reloaded, so each
# chain ends on the last flop of its walk that a reset clears: an accumulator flop, which the core
# reset clears, or a hold register flop of the configuration side.
set scan_tail_patterns {core.accumulator.* config_slave.hold_*}
set scan_tail_reach 64
dict for {chain flops} $members {
  set found -1
  for {set index [expr {[llength $flops] - 1}]} {$index >= max(0, [llength $flops] - $scan_tail_reach)} {incr index -1} {
    set name [[lindex $flops $index] getName]
    foreach pattern $scan_tail_patterns {
      if {[string match $pattern $name]} { set found $index; break }
    }
    if {$found >= 0} break
  }
  if {$found < 0} {
    error "scan: chain $chain has no flop cleared by a reset among its last $scan_tail_reach"
  }
  set tail [lindex $flops $found]
  dict set members $chain [concat [lreplace $flops $found $found] [list $tail]]
  puts "scan: chain $chain ends on [$tail getName], moved from [expr {[llength $flops] - 1 - $found}] places before the end"
}

# stitching
# Each chain starts at its scan_in port and ends on the buffer that drives its scan_out port,
# which until now held the port low.
set chain_wire 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [dict get $members $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  foreach inst $flops {
    [$inst findITerm $scan_data_pin] connect $net
    if {$previous ne ""} {
      lassign [$previous getLocation] px py
      lassign [$inst getLocation] x y
      set chain_wire [expr {$chain_wire + [microns [expr {abs($x - $px) + abs($y - $py)}]]}]
    }
    set output [scan_output $inst]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_[$inst getId]"]
      $output connect $net
    }
    set previous $inst
  }

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || [cell_kind [[$driver getInst] getMaster]] ne "buffer"} {
    error "scan: scan_out\[$chain\] has no buffer to take the chain's end"
  }
  set input [lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  set old_net [$input getNet]
  # A tie net that placement split is dont_touch, so it is released for the edit and held again
  # if other pins keep it.
  set tie_name [expr {$old_net ne "NULL" && [$old_net isDoNotTouch] ? [$old_net getName] : ""}]
  if {$tie_name ne ""} { unset_dont_touch [get_nets $tie_name] }
  $input disconnect
  $input connect $net

  # The cells that held the port low are taken out as far as they now drive nothing, the tie
  # included.
  while {$old_net ne "NULL" && ![llength [$old_net getBTerms]] && [llength [$old_net getITerms]] == 1} {
    set inst [[lindex [$old_net getITerms] 0] getInst]
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set next [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old_net
    set old_net $next
  }
  if {$tie_name ne "" && [$block findNet $tie_name] ne "NULL"} { set_dont_touch [get_nets $tie_name] }
}
# scan_in buffers
# Every input port that switches drives a buffer of its own, as the placement gave the others.
# Timing repair takes out buffers that it finds idle, so these are marked to stay.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name scan_in_buffer -net_name scan_in_buffered]
  set_dont_touch [get_cells [get_name $buffer]]
}

puts [format "scan: %d flops on %d chains, %.0f um of flop-to-flop distance" \
  [llength [concat {*}[dict values $members]]] $scan_chains $chain_wire]

# scan_en tree
# The mode SDC holds scan_en constant, and repairs leave such a port with all its loads. The flow's
# constraints lift that case analysis, so repair buffers scan_en by the cells' limits like any net.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_chains $stage_dir/chains.tsv
set chains [open $stage_dir/chains.tsv]
gets $chains
while {[gets $chains line] >= 0} {
  lassign [split $line \t] chain clock length inversions
  puts "scan: chain $chain on $clock, $length flops, $inversions inversions"
}
close $chains

save_stage $stage_dir
report_layout $stage_dir
