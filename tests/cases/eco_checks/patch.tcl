# Hand patch of a frozen final database in the manner of release 2.1's, with one planted fault

source [file join [file dirname [info script]] .. .. .. flow lib common.tcl]
source $block_dir/clock.tcl
read_db $::env(START_DB)
set block [ord::get_db_block]
set fault $::env(FAULT)
set touched {}

proc plain {name} { string map {\\ ""} $name }

proc find_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} { return $inst }
  }
  error "patch: no instance $pattern"
}

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "patch: no spare $name" }
  return $inst
}

proc pins {inst direction} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne $direction ? [continue] : $iterm}
  }
}

# move ITERM NET: the pin leaves its net for another
# Spares, release ties and their nets are don't-touch, so the mark is lifted for the move and
# put back after it.
proc move {iterm net} {
  set objects [list [$iterm getInst] $net]
  if {[$iterm getNet] ne "NULL"} { lappend objects [$iterm getNet] }
  set marks [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects { $object setDoNotTouch 0 }
  lappend ::touched {*}[lrange $objects 1 end]
  $iterm disconnect
  $iterm connect $net
  foreach object $objects mark $marks { $object setDoNotTouch $mark }
}

proc new_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  move [lindex [pins $driver OUTPUT] 0] $net
  return $net
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# the moved release bit: its gate input off its own tie
set moved_bit $::env(MOVED_BIT)
set release_tie [find_inst "*release_tie\\\[$moved_bit\\\]*"]
set release_net [[lindex [pins $release_tie OUTPUT] 0] getNet]
set release_input [lindex [lmap iterm [$release_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
set release_spare [spare $::env(RELEASE_SPARE)]
switch $fault {
  unmoved {}
  buffer { move $release_input [new_net eco_release_bit$moved_bit [spare $::env(BUFFER_SPARE)]] }
  same_value { move $release_input [new_net eco_release_bit$moved_bit [spare $::env(SAME_VALUE_SPARE)]] }
  shorted { move [lindex [pins $release_spare OUTPUT] 0] $release_net }
  default { move $release_input [new_net eco_release_bit$moved_bit $release_spare] }
}
# a spare's input on a release tie: the moved bit's after its move, or the other bit's beside its gate input
if {$fault in {tie_loaded second_load}} {
  set loaded_net $release_net
  if {$fault eq "second_load"} { set loaded_net [[lindex [pins [find_inst "*release_tie\\\[$::env(OTHER_BIT)\\\]*"] OUTPUT] 0] getNet] }
  move [lindex [pins [spare $::env(LOADING_SPARE)] INPUT] 0] $loaded_net
}

# cand_data[26]: its data pin off the tie-low onto a spare gate of two existing nets
set flop ""
foreach inst [$block getInsts] {
  if {![string match {core.candidate_queue.cand_data\[26\]*} [plain [$inst getName]]]} continue
  foreach iterm [pins $inst INPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    if {[is_tie_cell [[[$net getFirstOutput] getInst] getMaster]]} {
      set flop $inst
      set data $iterm
    }
  }
}
if {$flop eq ""} { error "patch: no cand_data\[26\] flop on a tie" }
set sources {}
foreach index {0 1} {
  foreach inst [$block getInsts] {
    if {[string match "core.candidate_queue.drain_index\\\[$index\\\]*" [plain [$inst getName]]]} {
      lappend sources [[lindex [pins $inst OUTPUT] 0] getNet]
    }
  }
}
if {[llength $sources] != 2} { error "patch: [llength $sources] drain_index flops, not 2" }
set gate [spare $::env(GATE_SPARE)]
foreach iterm [lrange [pins $gate INPUT] 0 1] source $sources { move $iterm $source }
move $data [new_net eco_cand_data26 $gate]

# reroute
# Every net that lost or gained a pin loses its wires and is routed again, as in the ECO round.
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/gadwall_htf.odb
write_def $::env(OUT_DIR)/gadwall_htf.def
write_verilog $::env(OUT_DIR)/gadwall_htf.v
puts "patch: $fault, bit $moved_bit input [plain [[$release_input getInst] getName]]/[[$release_input getMTerm] getName], cand_data\[26\] on [$gate getName]"
