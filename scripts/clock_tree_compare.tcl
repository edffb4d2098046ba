# Clock trees of one layout: cells, levels, wire, latency, paths, power and register places

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $block_dir/clock.tcl
set odb $::env(ODB)
set out_dir $::env(OUT_DIR)
if {![file isfile $odb]} { error "clock tree: no database $odb" }
file mkdir $out_dir
set clock_ports {clk cfg_clk}

# libraries at the slow, fast and typical corners
set typical_corner [lindex [lmap corner [lsort [array names libraries]] {
  expr {$corner in [list $slow_corner $fast_corner] ? [continue] : $corner} }] 0]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
define_corners $slow_corner $fast_corner $typical_corner
foreach corner [list $slow_corner $fast_corner $typical_corner] {
  foreach library $libraries($corner) { read_liberty -corner $corner $library }
}

read_db $odb
set block [ord::get_db_block]
set unit [expr {[sta::unit_scale time] < 1e-10 ? "ps" : "ns"}]
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]

# wires
# A routed database is extracted as the flow's ECO round does it, with sign-off's scaling at the
# slow and fast corners, and the typical corner takes the wires as extracted. A placed one gets
# the placement estimate.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  time_extracted $out_dir
  read_spef -corner $typical_corner $out_dir/gadwall_htf.spef
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
puts "clock tree: $odb on $wires"

# tree walk
# Buffers and inverters count as levels. A clock gate passes its clock on without counting, and
# the registers below it belong to its domain. Antenna diodes are no sinks.
proc walk_tree {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock tree: no clock net on port $port" }
  set tree [dict create cells {} nets {} sinks {} gates {}]
  set queue [list [list [$bterm getNet] 0 free port]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth domain driver
    dict lappend tree nets [list $net $depth $domain $driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {$name eq $::antenna_diode} continue
      set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]} }] 0]
      if {[string match $::clock_gate_masters $name]} {
        dict lappend tree gates [list $inst $depth $domain]
        if {$output ne ""} { lappend queue [list [$output getNet] $depth [$inst getName] [$inst getName]] }
      } elseif {[cell_kind $master] ne "other" && $output ne ""} {
        dict lappend tree cells [list $inst [expr {$depth + 1}] $domain]
        lappend queue [list [$output getNet] [expr {$depth + 1}] $domain [$inst getName]]
      } else {
        dict lappend tree sinks [list $iterm $depth $domain $driver]
      }
    }
  }
  return $tree
}

proc summary {values} {
  if {![llength $values]} { return "none" }
  set sorted [lsort -real $values]
  format "%.3f / %.3f / %.3f" [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

proc net_capacitance {net corner} {
  with_output_to_variable text { report_net -corner $corner -digits 5 [get_nets [$net getName]] }
  set pin 0.0
  set wire 0.0
  regexp {Pin capacitance: [\d.]+-([\d.]+)} $text -> pin
  regexp {Wire capacitance: (?:[\d.]+-)?([\d.]+)} $text -> wire
  list $pin $wire
}

# Latency of a register clock pin: the late arrival of the clock's rising edge at the slow corner.
proc clock_arrival {iterm clock} {
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text { report_arrival -scene $::slow_corner -digits 6 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} { return $late }
  return ""
}

set sink_file [open $out_dir/sinks.tsv w]
puts $sink_file "clock\tsink\tlevels\tdomain\tdriver\tlatency_$unit"
set power_file [open $out_dir/tree_power.tsv w]
puts $power_file "clock\tcell\tmaster\tlevel\tdomain\tinternal_w\tswitching_w\tleakage_w"
foreach port $clock_ports {
  set tree [walk_tree $port]

  # cells by master
  set masters {}
  foreach cell [dict get $tree cells] { dict incr masters [[[lindex $cell 0] getMaster] getName] }
  set counts [join [lmap {master count} [lsort -stride 2 -index 0 $masters] { list $master $count }] ", "]
  puts "clock tree: $port [llength [dict get $tree cells]] buffers and inverters ($counts), [llength [dict get $tree gates]] clock gates"

  # levels and sinks
  set depths [lmap sink [dict get $tree sinks] { lindex $sink 1 }]
  set registers [llength $depths]
  puts [format "clock tree: %s %d sinks, levels from the port %d to %d, mean %.2f" $port $registers \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [expr {double([tcl::mathop::+ {*}$depths]) / $registers}]]
  set level_counts {}
  foreach depth [lsort -integer $depths] { dict incr level_counts $depth }
  puts "clock tree: $port sinks by level [join [lmap {depth count} $level_counts { list $depth:$count }] { }]"

  # leaves
  set per_leaf {}
  foreach sink [dict get $tree sinks] { dict incr per_leaf [lindex $sink 3] }
  set leaf_sizes [dict values $per_leaf]
  set histogram {}
  foreach size [lsort -integer $leaf_sizes] { dict incr histogram $size }
  puts [format "clock tree: %s %d leaf drivers, sinks per leaf %d / %.2f / %d (min / mean / max)" $port [llength $leaf_sizes] \
    [tcl::mathfunc::min {*}$leaf_sizes] [expr {double($registers) / [llength $leaf_sizes]}] [tcl::mathfunc::max {*}$leaf_sizes]]
  puts "clock tree: $port leaves by sinks [join [lmap {size count} $histogram { list $size:$count }] { }]"

  # gates
  foreach gate [dict get $tree gates] {
    lassign $gate inst depth domain
    set below 0
    foreach sink [dict get $tree sinks] { if {[lindex $sink 2] eq [$inst getName]} { incr below } }
    set buffers 0
    foreach cell [dict get $tree cells] { if {[lindex $cell 2] eq [$inst getName]} { incr buffers } }
    set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]} }] 0]
    set loads [llength [lmap term [[$output getNet] getITerms] { expr {[$term isInputSignal] ? 1 : [continue]} }]]
    puts [format "clock tree: %s gate %s at level %d, %d loads, %d buffers and %d registers below" $port \
      [string map {\\ ""} [$inst getName]] $depth $loads $buffers $below]
  }

  # wire and capacitance at the slow corner
  set length 0
  set pin_cap 0.0
  set wire_cap 0.0
  set unrouted 0
  foreach item [dict get $tree nets] {
    set net [lindex $item 0]
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    } else {
      incr length [[$net getWire] getLength]
    }
    lassign [net_capacitance $net $slow_corner] pin wire
    set pin_cap [expr {$pin_cap + $pin}]
    set wire_cap [expr {$wire_cap + $wire}]
  }
  set root [[$block findBTerm $port] getNet]
  lassign [net_capacitance $root $slow_corner] root_pin root_wire
  puts [format "clock tree: %s %d nets, routed wire %.0f um%s, capacitance at %s %.3f pF of wire and %.3f pF of pins, port load %.4f pF" \
    $port [llength [dict get $tree nets]] [microns $length] [expr {$unrouted ? " ($unrouted nets unrouted)" : ""}] \
    $slow_corner $wire_cap $pin_cap [expr {$root_pin + $root_wire}]]

  # latency
  set latencies {}
  foreach sink [dict get $tree sinks] {
    lassign $sink iterm depth domain driver
    set latency [clock_arrival $iterm $port]
    if {$latency ne ""} { lappend latencies $latency }
    puts $sink_file [join [list $port [string map {\\ ""} [[$iterm getInst] getName]] $depth $domain \
      [string map {\\ ""} $driver] $latency] \t]
  }
  if {[llength $latencies] != $registers} {
    error "clock tree: $port has [expr {$registers - [llength $latencies]}] sinks without an arrival at $slow_corner"
  }
  set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
  puts [format "clock tree: %s latency at %s %s %s (min / mean / max), spread %.3f %s" $port $slow_corner \
    [summary $latencies] $unit $spread $unit]

  # power of the tree's own cells, by domain
  # Sign-off's instance table of the same layout (INSTANCES) gives the power at the workload,
  # else the timer gives it at the typical corner on its own activity.
  set cells [concat [lmap cell [dict get $tree cells] { lindex $cell 0 }] [lmap gate [dict get $tree gates] { lindex $gate 0 }]]
  set powers {}
  if {[info exists ::env(INSTANCES)]} {
    set table [open $::env(INSTANCES)]
    gets $table
    while {[gets $table line] >= 0} {
      lassign [split $line \t] name master internal switching leakage
      dict set powers $name [list $internal $switching $leakage]
    }
    close $table
    set source "sign-off's workload"
  } else {
    with_output_to_variable text { report_power -corner $typical_corner -digits 6 \
      -instances [lmap inst $cells { sta::db_inst_to_sta $inst }] }
    foreach line [split $text \n] {
      if {[scan $line "%g %g %g %g %s" internal switching leakage total name] == 5} {
        dict set powers [string map {\\ ""} $name] [list $internal $switching $leakage]
      }
    }
    set source "the timer's activity at $typical_corner"
  }
  set sums {internal 0.0 switching 0.0 leakage 0.0}
  set domains {}
  foreach item [concat [dict get $tree cells] [dict get $tree gates]] {
    lassign $item inst level domain
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $powers $name]} { error "clock tree: no power for $name" }
    lassign [dict get $powers $name] internal switching leakage
    dict set sums internal [expr {[dict get $sums internal] + $internal}]
    dict set sums switching [expr {[dict get $sums switching] + $switching}]
    dict set sums leakage [expr {[dict get $sums leakage] + $leakage}]
    set key [string map {\\ ""} $domain]
    if {[string match $::clock_gate_masters [[$inst getMaster] getName]]} { set key $name }
    dict set domains $key [expr {([dict exists $domains $key] ? [dict get $domains $key] : 0.0) + $internal + $switching + $leakage}]
    puts $power_file [join [list $port $name [[$inst getMaster] getName] $level [string map {\\ ""} $domain] $internal $switching $leakage] \t]
  }
  puts [format "clock tree: %s tree cells on %s %.3f mW internal, %.3f mW switching, %.4f mW leakage" $port $source \
    [expr {1e3 * [dict get $sums internal]}] [expr {1e3 * [dict get $sums switching]}] [expr {1e3 * [dict get $sums leakage]}]]
  foreach {key power} [lsort -stride 2 -index 1 -real -decreasing $domains] {
    puts [format "clock tree: %s power of %s %.3f mW" $port $key [expr {1e3 * $power}]]
  }
}
close $sink_file
close $power_file

# skew as the timer reports it
with_output_to_variable text { report_clock_skew -scenes $slow_corner -digits 3 }
foreach line [split $text \n] { if {[string trim $line] ne ""} { puts "clock skew: $slow_corner $line" } }

# paths
# The worst path of each clock, then each pair of PATHS (register names without the cell's
# suffix, as "core.peak_finder.peak_flags[4] core.candidate_queue.rank_index[93]").
proc register_named {name} {
  foreach cell [all_registers -cells] {
    set full [get_full_name $cell]
    regsub {\$.*$} [string map {\\ ""} $full] "" base
    if {$base eq $name} { return $cell }
  }
  error "clock tree: no register $name"
}

proc report_path {label from to} {
  with_output_to_variable text { report_checks -from $from -to $to -path_delay max -format full -digits 3 }
  set clocks {}
  set arrival ""
  set slack ""
  foreach line [split $text \n] {
    if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+clock network delay} $line -> delay]} { lappend clocks $delay }
    if {$arrival eq "" && [regexp {^\s*([-\d.]+)\s+data arrival time} $line -> time]} { set arrival $time }
    if {[regexp {^\s*([-\d.]+)\s+slack} $line -> time]} { set slack $time }
  }
  if {[llength $clocks] != 2 || $arrival eq "" || $slack eq ""} { error "clock tree: no timed path for $label" }
  lassign $clocks launch capture
  puts [format "path: %s from %s to %s, launch clock %.3f, capture clock %.3f, data %.3f, slack %.3f %s" $label \
    [get_full_name $from] [get_full_name $to] $launch $capture [expr {$arrival - $launch}] $slack $::unit]
}

foreach clock [all_clocks] {
  set worst [lindex [find_timing_paths -path_group [get_name $clock] -path_delay max -group_path_count 1] 0]
  set from [get_property $worst startpoint]
  set to [get_property $worst endpoint]
  report_path "worst of [get_name $clock]" $from $to
}
if {[info exists ::env(PATHS)]} {
  foreach {from to} $::env(PATHS) {
    report_path "named" [register_named $from] [register_named $to]
  }
}

# register places
# Written for a comparison with another layout's table, given as REGISTERS.
set places {}
set place_file [open $out_dir/registers.tsv w]
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  set name [string map {\\ ""} [$inst getName]]
  dict set places $name [list $x $y [$inst getPlacementStatus]]
  puts $place_file "$name\t$x\t$y\t[$inst getPlacementStatus]"
}
close $place_file
if {[info exists ::env(REGISTERS)]} {
  set other [open $::env(REGISTERS)]
  set same 0
  set moved 0
  set missing 0
  set distance 0.0
  while {[gets $other line] >= 0} {
    lassign [split $line \t] name x y status
    if {![dict exists $places $name]} {
      incr missing
      continue
    }
    lassign [dict get $places $name] here_x here_y
    if {$here_x == $x && $here_y == $y} {
      incr same
    } else {
      incr moved
      set distance [expr {$distance + abs($here_x - $x) + abs($here_y - $y)}]
    }
  }
  close $other
  puts [format "registers: %d in place, %d moved (mean %.1f um in x plus y), %d not found, against %s" $same $moved \
    [expr {$moved ? [microns [expr {round($distance / $moved)}]] : 0.0}] $missing $::env(REGISTERS)]
}

# tie cells beside registers
# A tie cell with a register as its next neighbour in the row, on either side.
set rows {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER" || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x $inst]
}
set ties 0
set beside 0
foreach y [dict keys $rows] {
  set row [lsort -integer -index 0 [dict get $rows $y]]
  for {set i 0} {$i < [llength $row]} {incr i} {
    set inst [lindex $row $i 1]
    if {![is_tie_cell [$inst getMaster]]} continue
    incr ties
    foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
      if {$j < 0 || $j >= [llength $row]} continue
      set neighbour [string map {\\ ""} [[lindex $row $j 1] getName]]
      if {[dict exists $places $neighbour]} {
        incr beside
        break
      }
    }
  }
}
puts "ties: $ties tie cells, $beside of them next to a register in their row"
