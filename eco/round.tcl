# Metal-only ECO round: a level's netlist patch on spare cells, routed on its frozen final database

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow lib common.tcl]
source $flow_dir/lib/chains.tcl
source $flow_dir/lib/spares.tcl
source $block_dir/clock.tcl
source $block_dir/eco.tcl
set eco_level $::env(ECO_LEVEL)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set started [clock milliseconds]

read_timing_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set unit [expr {[sta::unit_scale time] < 1e-10 ? "ps" : "ns"}]
set capacitance_unit [expr {[sta::unit_scale capacitance] < 1e-13 ? "fF" : "pF"}]

# start
# The start must be the signed-off layout, whose DEF's SHA-256 the level keeps. Every cell, fill
# included, must keep its master, place, orientation and status.
write_def $stage_dir/start.def
set start_sum [lindex [exec sha256sum $stage_dir/start.def] 0]
set channel [open $eco_dir/$eco_level/start.sha256]
set signed_off [string trim [read $channel]]
close $channel
if {$start_sum ne $signed_off} {
  error "eco: $::env(START_DB) writes a DEF of SHA-256 $start_sum, not the signed-off $signed_off"
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
write_chains $stage_dir/chains.start.tsv
set start_fanout_misses [sta::max_fanout_violation_count]
puts "eco: start with [dict size $start_cells] cells, fill included, from $::env(START_DB)"

# registers by their RTL names
# Synthesis appends a suffix after '$' to a register's name, and its tie cells take the register's
# name with a further suffix, so only registers go into the index.
set registers [dict create]
set register_pins [dict create]
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$_.*$} $name "" name
  if {[dict exists $registers $name]} { error "eco: two registers named $name" }
  dict set registers $name $inst
  dict set register_pins [$inst getName] $name
}

proc register {name} {
  if {![dict exists $::registers $name]} { error "eco: no register $name" }
  dict get $::registers $name
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return $iterm
}

proc pin_net {inst pin} {
  set net [[pin_of $inst $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
  return $net
}

proc loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} { error "eco: net [$net getName] has no driving cell" }
  return [$iterm getInst]
}

# checks on what the patch finds
proc check_cell {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} { error "eco: [$inst getName] is $master, not $pattern" }
}

proc check_driver {net inst pin} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL" || [$iterm getInst] ne $inst || [[$iterm getMTerm] getName] ne $pin} {
    error "eco: net [$net getName] does not come from [$inst getName]/$pin"
  }
}

# the gate that drives a register's data pin
proc data_gate {register} {
  driver [pin_net [register $register] D]
}

# the net behind the inverter that drives NET
proc inverter_input {net} {
  set inst [driver $net]
  if {[cell_kind [$inst getMaster]] ne "inverter"} {
    error "eco: net [$net getName] comes from [$inst getName], no inverter"
  }
  lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }] 0
}

# the output of the one inverter that NET drives
proc inverter_output {net} {
  set outputs {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[cell_kind [$inst getMaster]] ne "inverter"} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend outputs [$output getNet] }
    }
  }
  if {[llength $outputs] != 1} { error "eco: net [$net getName] drives [llength $outputs] inverters, not one" }
  lindex $outputs 0
}

# spare cells
# A spare is taken only while it is of the cell expected, whole and unused: its inputs on its
# group's input ties and its outputs open.
set used_spares {}

proc spare {name pattern} {
  if {![regexp {^spare_(.+)_[a-z0-9]+$} $name -> group]} { error "eco: $name is no spare cell" }
  set inst [instance $name]
  check_cell $inst $pattern
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${group}_input_tie*_out [$net getName]])} {
      error "eco: spare $name is in use at [[$iterm getMTerm] getName]"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} { error "eco: spare $name drives [$net getName]" }
  }
  if {$name in $::used_spares} { error "eco: spare $name taken twice" }
  lappend ::used_spares $name
  return $inst
}

# The group of a spare must be the one nearest the cell that it serves.
proc check_nearest {spare target} {
  regexp {^spare_(.+)_[a-z0-9]+$} [$spare getName] -> group
  set box [$target getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest ""
  set distance Inf
  foreach place [spare_groups_in_layout] {
    lassign $place name group_x group_y
    set here [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$here < $distance} {
      set distance $here
      set nearest $name
    }
  }
  if {$nearest ne $group} {
    error "eco: group $nearest, not $group, is nearest to [$target getName]"
  }
  puts [format "eco: %s serves %s, %.1f um from its group's centre" [$spare getName] [$target getName] $distance]
}

# netlist edits
# Every pin moves through move_pin, which notes the nets whose pins change. Don't-touch comes off
# the cell and both nets only for the move. A tie cell whose net is left without loads is
# disconnected and its net removed, so that its output is open like a spare tie's.
set patch_nets {}
set new_ends {}

proc note_net {name} {
  if {$name ni $::patch_nets} { lappend ::patch_nets $name }
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set objects [list $inst $net]
  if {$old ne "NULL"} { lappend objects $old }
  set flags [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects { $object setDoNotTouch 0 }
  if {$old ne "NULL"} {
    note_net [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  note_net [$net getName]
  foreach object $objects flag $flags { $object setDoNotTouch $flag }
  if {$old ne "NULL" && ![llength [loads $old]] && ![llength [$old getBTerms]]} {
    set tie [driver $old]
    if {![is_tie_cell [$tie getMaster]]} { error "eco: [$tie getName] is left without loads" }
    set flag [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    $old setDoNotTouch 0
    [$old getFirstOutput] disconnect
    odb::dbNet_destroy $old
    $tie setDoNotTouch $flag
    puts "eco: [$tie getName] left open"
  }
}

# Nets whose wire on the routing layer above a pin covers the pin, which leaves it no way in. A
# patch names the pins that need them moved, and they are routed again with the patch's nets.
set way_nets {}

proc give_way {inst pin} {
  set iterm [pin_of $inst $pin]
  set box [$iterm getBBox]
  set pin_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set above [[ord::get_db_tech] findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
  set covering {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getName] in $::patch_nets} continue
    set bounds [$wire getBBox]
    if {[$bounds xMax] <= [$box xMin] || [$bounds xMin] >= [$box xMax]
        || [$bounds yMax] <= [$box yMin] || [$bounds yMin] >= [$box yMax]} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape getTechLayer] ne $above || [$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]
          || [$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} continue
      lappend covering [$net getName]
      break
    }
  }
  if {![llength $covering]} { error "eco: no wire covers [$inst getName]/$pin" }
  foreach name $covering {
    if {$name ni $::way_nets} { lappend ::way_nets $name }
    puts "eco: net $name gives way, its [$above getName] wire covers [$inst getName]/$pin"
  }
}

proc connect {inst pin net} {
  move_pin [pin_of $inst $pin] $net
}

# A new net INSTANCE_out on the output pin, which takes over the given load pins.
proc drive {inst pin loads} {
  set name [$inst getName]_out
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "eco: net $name exists" }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  move_pin [pin_of $inst $pin] $net
  foreach iterm $loads {
    move_pin $iterm $net
    if {[dict exists $::register_pins [[$iterm getInst] getName]]} { lappend ::new_ends $iterm }
  }
  return $net
}

# A gate in front of an output port's buffer: the gate's input takes the buffer's input net, and
# the buffer's input moves to the gate's new output net, so the port keeps its buffer.
set new_port_ends {}

proc drive_port_buffer {inst input output port} {
  set buffer [port_driver $port]
  if {[cell_kind [$buffer getMaster]] ne "buffer"} { error "eco: port $port comes from [$buffer getName], no buffer" }
  set inputs [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  connect $inst $input [[lindex $inputs 0] getNet]
  drive $inst $output $inputs
  lappend ::new_port_ends $port
}

# the cell that drives an output port, and the one cell that an input port drives
proc port_driver {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "eco: no port $port" }
  driver [$bterm getNet]
}

proc port_load {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "eco: no port $port" }
  set iterms [loads [$bterm getNet]]
  if {[llength $iterms] != 1} { error "eco: port $port drives [llength $iterms] pins, not one" }
  [lindex $iterms 0] getInst
}

# patch
# Routing layers and capacities are the route stage's. The incremental session opens before the
# edits, so that the global router follows every net that they touch.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source $eco_dir/$eco_level/patch.tcl

set channel [open $eco_dir/$eco_level/used_spares.txt]
set listed [lsort [split [string trim [read $channel]] \n]]
close $channel
if {$listed ne [lsort $used_spares]} {
  error "eco: the patch used [lsort $used_spares], the list of used spares gives $listed"
}
set channel [open $stage_dir/patch_nets.txt w]
puts $channel [join $patch_nets \n]
close $channel
set channel [open $stage_dir/way_nets.txt w]
puts -nonewline $channel [join [lmap name $way_nets { string cat $name \n }] ""]
close $channel
puts "eco: patch of [llength $used_spares] spare cells ([join $used_spares {, }]) on [llength $patch_nets] nets"
if {[sta::max_fanout_violation_count] > $start_fanout_misses} {
  error "eco: the patch leaves [sta::max_fanout_violation_count] pins over the fanout limit"
}

# reroute
# Only the patch's nets and those that give way lose their wires. The router moves a neighbouring
# net to make way for a new wire, whatever its wire type or don't-touch flag, so every other net
# is made special while the router works, which keeps its wires as they are.
set rerouted 0
foreach name [concat $patch_nets $way_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets removed"

proc with_others_held {script} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getName] ni $::patch_nets && [$net getName] ni $::way_nets} {
      $net setSpecial
      lappend held $net
    }
  }
  uplevel 1 $script
  foreach net $held { $net clearSpecial }
}

global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
with_others_held {
  detailed_route -output_drc $stage_dir/drc_route.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}

# antennas
# No diode may go in, so a fault left by the router gets jumpers to an upper layer, and the
# router routes again around them.
set antennas [check_antennas -report_file $stage_dir/antenna_route.rpt]
puts "eco: $antennas antenna faults after routing"
if {$antennas > 0} {
  with_others_held {
    repair_antennas -jumper_only
    detailed_route -output_drc $stage_dir/drc_antenna.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  }
}

# clean-up
set rules [count_rule_faults $stage_dir/drc_route_check.rpt]
puts "eco: $rules router rule faults after routing"
if {$rules > 0} {
  with_others_held {
    detailed_route -output_drc $stage_dir/drc_cleanup.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  }
}

# checks
set faults [routed_checks $stage_dir]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  } elseif {[dict get $start_cells $name] ne [cell_state $inst]} {
    lappend changed "$name changed from [dict get $start_cells $name] to [cell_state $inst]"
  }
}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} { lappend changed "$name removed" }
}
puts "eco: [llength $changed] cells added, removed, moved or resized"
foreach line [lrange $changed 0 19] { puts "eco: cell $line" }
set unrouted {}
foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}

# results
save_stage $stage_dir
write_chains $stage_dir/chains.tsv
set chains {}
foreach file [list $stage_dir/chains.start.tsv $stage_dir/chains.tsv] {
  set channel [open $file]
  lappend chains [read $channel]
  close $channel
}
set chains_kept [expr {[lindex $chains 0] eq [lindex $chains 1]}]
puts "eco: scan chains [expr {$chains_kept ? {as at the start} : {changed}}]"

# Nets and special nets of a DEF, each as its record.
proc def_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach section {SPECIALNETS NETS} {
    if {![regexp -indices "\n$section \\d+ ;\n" $text start] || ![regexp -indices "\nEND $section\n" $text end]} {
      error "eco: $file has no $section section"
    }
    foreach record [split [string range $text [lindex $start 1] [lindex $end 0]] ";"] {
      if {[regexp {^\s*-\s+(\S+)} $record -> name]} { dict set nets [list $section $name] $record }
    }
  }
  return $nets
}
set start_nets [def_nets $stage_dir/start.def]
set final_nets [def_nets $stage_dir/gadwall_htf.def]
set outside {}
foreach key [lsort -unique [concat [dict keys $start_nets] [dict keys $final_nets]]] {
  lassign $key section name
  if {$section eq "NETS" && ($name in $patch_nets || $name in $way_nets)} continue
  if {![dict exists $start_nets $key] || ![dict exists $final_nets $key]
      || [dict get $start_nets $key] ne [dict get $final_nets $key]} {
    lappend outside $name
  }
}
puts "eco: [llength $outside] nets outside the patch and the nets that give way changed"

if {$faults > 0} {
  error "eco: $faults antenna and router rule faults remain"
}
if {[llength $changed]} {
  error "eco: [llength $changed] start cells added, removed, moved or resized"
}
if {!$chains_kept} {
  error "eco: the scan chains differ from the start's"
}
if {[llength $outside]} {
  error "eco: nets outside the patch changed: [join [lrange $outside 0 19] {, }]"
}
if {[llength $unrouted]} {
  error "eco: nets of the patch without wires: [join $unrouted {, }]"
}

# timing
# The round times on the flow's own extraction, as the ECO stage does.
time_extracted $stage_dir
report_layout $stage_dir
puts "eco: after the round, misses [timing_misses]"

# new paths
# Each register pin that the patch moved ends new paths, one from each register or port that
# reaches it. Each is timed for setup and hold at both corners, and so are the paths into bits 24
# and 25 of the word, which the new ones are compared with.
proc sta_pin {iterm} {
  set name [[$iterm getMTerm] getName]
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta [$iterm getInst]]] {
    if {[get_property $pin name] eq $name} { return $pin }
  }
  error "eco: the timer has no pin $name on [[$iterm getInst] getName]"
}

# Worst slack of the paths into TO from each start, by start, corner and setup (max) or hold (min).
proc worst_paths {to} {
  set worst [dict create]
  foreach corner $::corners {
    foreach delay {max min} {
      foreach path [find_timing_paths -to $to -path_delay $delay -scenes $corner -group_path_count 100 \
          -endpoint_path_count 100 -unique_paths_to_endpoint] {
        set from [get_property $path startpoint]
        set key [list [get_full_name $from] $corner $delay]
        set slack [get_property $path slack]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack $from]
        }
      }
    }
  }
  if {![dict size $worst]} { error "eco: no timed path ends at [get_full_name $to]" }
  return $worst
}

# setup at both corners, then hold at both corners, from one start or from any (*). An input port
# whose hold is not timed (a reset port) has no hold path, which shows as "none".
proc slack_figures {worst from {untimed_hold 0}} {
  set figures {}
  foreach delay {max min} {
    foreach corner $::corners {
      set slacks {}
      dict for {key value} $worst {
        if {$from in [list * [lindex $key 0]] && [lrange $key 1 2] eq [list $corner $delay]} {
          lappend slacks [lindex $value 0]
        }
      }
      if {![llength $slacks] && $delay eq "min" && $untimed_hold} {
        lappend figures none
        continue
      }
      if {![llength $slacks]} { error "eco: no path from $from at $corner ($delay)" }
      lappend figures [format %+.3f [tcl::mathfunc::min {*}$slacks]]
    }
  }
  format "setup %s / %s %s, hold %s / %s %s (%s)" {*}[lrange $figures 0 1] $::unit {*}[lrange $figures 2 3] $::unit \
    [join $::corners { / }]
}

set corners [list $slow_corner $fast_corner]
set report [open $stage_dir/new_paths.rpt w]
foreach end $new_ends {
  set to [sta_pin $end]
  set to_name [get_full_name $to]
  set worst [worst_paths $to]
  foreach from_name [lsort -unique [lmap key [dict keys $worst] { lindex $key 0 }]] {
    foreach delay {max min} {
      foreach corner $corners {
        set key [list $from_name $corner $delay]
        if {![dict exists $worst $key]} { error "eco: no path from $from_name to $to_name at $corner ($delay)" }
        puts $report "[expr {$delay eq "max" ? "Setup" : "Hold"}] at $corner, from $from_name to $to_name"
        with_output_to_variable text {
          report_checks -from [lindex [dict get $worst $key] 1] -to $to -path_delay $delay -scenes $corner \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 -no_line_splits
        }
        puts $report $text
      }
    }
    puts "eco: new path from $from_name to $to_name: [slack_figures $worst $from_name]"
  }
}
# Paths into an output port that the patch drives. A start that is an input port with no hold path
# is one whose hold the constraints don't time, such as a reset port.
foreach port $new_port_ends {
  set to [get_ports $port]
  set worst [worst_paths $to]
  foreach from_name [lsort -unique [lmap key [dict keys $worst] { lindex $key 0 }]] {
    set untimed_hold [expr {[llength [get_ports -quiet $from_name]] > 0}]
    foreach delay {max min} {
      foreach corner $corners {
        set key [list $from_name $corner $delay]
        if {![dict exists $worst $key] && $delay eq "min" && $untimed_hold} continue
        if {![dict exists $worst $key]} { error "eco: no path from $from_name to $port at $corner ($delay)" }
        puts $report "[expr {$delay eq "max" ? "Setup" : "Hold"}] at $corner, from $from_name to $port"
        with_output_to_variable text {
          report_checks -from [lindex [dict get $worst $key] 1] -to $to -path_delay $delay -scenes $corner \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 -no_line_splits
        }
        puts $report $text
      }
    }
    puts "eco: new path from $from_name to $port: [slack_figures $worst $from_name $untimed_hold]"
  }
}
foreach bit {24 25} {
  set to [sta_pin [pin_of [register core.candidate_queue.cand_data\[$bit\]] D]]
  puts "eco: for comparison, paths to [get_full_name $to]: [slack_figures [worst_paths $to] *]"
}

# limits on the patch's nets
# Each net of the patch that still carries a signal is held to the transition, capacitance and
# fanout limits at both corners. The log gives, for the slow corner, the worst pin of each limit
# as a share of it.
foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [is_tie_cell [[driver $net] getMaster]]} continue
  foreach corner $corners {
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -max_fanout -net [sta::db_net_to_sta $net] \
        -scenes $corner -max_count 1000 -digits 3 -no_line_splits
    }
    puts $report "Limits of net $name at $corner\n$text"
    if {$corner ne $slow_corner} continue
    set worst [dict create]
    set section ""
    foreach line [split $text \n] {
      if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
      if {$section eq "" || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+} $line -> pin limit value]} continue
      set share [expr {$value / $limit}]
      if {![dict exists $worst $section] || $share > [lindex [dict get $worst $section] 3]} {
        dict set worst $section [list $pin $limit $value $share]
      }
    }
    if {![dict exists $worst slew]} { error "eco: no transition read on net $name" }
    set figures [lmap section {slew capacitance fanout} {
      if {![dict exists $worst $section]} continue
      lassign [dict get $worst $section] pin limit value
      set number [dict get {slew %.3f capacitance %.3f fanout %.0f} $section]
      set suffix [dict get [list slew " $unit" capacitance " $capacitance_unit" fanout ""] $section]
      format "%s $number of $number%s (%.0f%%) at %s" [string map {slew transition} $section] $value $limit $suffix \
        [expr {100 * $value / $limit}] $pin
    }]
    set length [expr {[$net getWire] eq "NULL" ? 0.0 : [microns [[$net getWire] getLength]]}]
    puts [format "eco: net %s, %.1f um of wire, at %s: %s" $name $length $slow_corner [join $figures {, }]]
  }
}
close $report
puts [format "eco: round took %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

