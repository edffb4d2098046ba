# Clock polarity of the accumulator: every mask flop and bank clock gate on the rising edge of clk

source [file join [file dirname [info script]] .. flow lib common.tcl]
# An ECO level runs on its frozen level's settings under its own name.
set level_name [expr {[info exists ::env(LEVEL_NAME)] ? $::env(LEVEL_NAME) : $level}]
set netlist $::env(NETLIST)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

read_libraries $slow_corner
read_verilog $netlist
link_design gadwall_htf
set block [ord::get_db_block]

# How a cell takes or passes a clock, from its Liberty
# A clock gate is a cell whose input reaches the output through a combinational arc and also
# times a setup check on another pin, which is how both kits describe their integrated clock
# gates. A cell inverts when an arc turns one edge into the other, and a register or gate acts on
# the falling edge when its clock to output or its setup check starts from that edge.
proc clock_role {master} {
  set name [$master getName]
  if {[info exists ::clock_roles($name)]} { return $::clock_roles($name) }
  set role [dict create kind other input {} output {} inverting 0 falling 0]
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} {
    set ::clock_roles($name) $role
    return $role
  }

  set captures {}
  set passes {}
  set checks {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [[$arc_set from] bus_name]
    set to [[$arc_set to] bus_name]
    set edges [lmap arc [$arc_set timing_arcs] { list [$arc from_edge_name] [$arc to_edge_name] }]
    switch -- [$arc_set role] {
      "Reg Clk to Q" { lappend captures [list $from $edges] }
      combinational { lappend passes [list $from $to $edges] }
      setup { lappend checks [list $from $edges] }
    }
  }

  if {[llength $captures]} {
    dict set role kind register
    dict set role input [lindex $captures 0 0]
    foreach capture $captures {
      foreach edge [lindex $capture 1] {
        if {[lindex $edge 0] ne "rise"} { dict set role falling 1 }
      }
    }
  } elseif {[$cell is_buffer] || [$cell is_inverter]} {
    lassign [lindex $passes 0] from to edges
    dict set role kind [expr {[$cell is_inverter] ? "inverter" : "buffer"}]
    dict set role input $from
    dict set role output $to
    dict set role inverting [expr {[$cell is_inverter] || "rise fall" in $edges || "fall rise" in $edges}]
  } else {
    foreach pass $passes {
      lassign $pass from to edges
      set timed [lmap check $checks { expr {[lindex $check 0] eq $from ? [lindex $check 1] : [continue]} }]
      if {![llength $timed]} continue
      dict set role kind gate
      dict set role input $from
      dict set role output $to
      dict set role inverting [expr {"rise fall" in $edges || "fall rise" in $edges}]
      foreach edge [concat {*}$timed] {
        if {[lindex $edge 0] ne "rise"} { dict set role falling 1 }
      }
      break
    }
  }
  set ::clock_roles($name) $role
  return $role
}

# Source of a clock net: a list of status (ok or the fault), buffers and gates on the way
# Only the clk port, buffers and clock gates entered at their clock pin may lie between a
# target and the root. Nets are kept once traced, since every target of a leaf shares its path.
proc trace_net {net} {
  if {[info exists ::net_sources($net)]} { return $::net_sources($net) }
  set ::net_sources($net) [list "a loop through [$net getName]" 0 0]
  set ::net_sources($net) [trace_driver $net]
}

proc trace_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] eq "clk"} { return [list ok 0 0] }
    return [list "port [$bterm getName], not clk" 0 0]
  }
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $drivers] != 1} {
    return [list "net [$net getName] with [llength $drivers] drivers" 0 0]
  }
  set driver [lindex $drivers 0]
  set inst [$driver getInst]
  set role [clock_role [$inst getMaster]]
  set cell "[$inst getName] ([[$inst getMaster] getName])"
  set kind [dict get $role kind]
  if {$kind ni {buffer gate}} {
    return [list "[expr {$kind eq "other" ? "cell" : $kind}] $cell" 0 0]
  }
  if {[dict get $role inverting]} {
    return [list "inverting $kind $cell" 0 0]
  }
  if {[dict get $role falling]} {
    return [list "$kind $cell on the falling edge" 0 0]
  }
  if {[[$driver getMTerm] getName] ne [dict get $role output]} {
    return [list "$cell from pin [[$driver getMTerm] getName]" 0 0]
  }
  set input [$inst findITerm [dict get $role input]]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return [list "$cell with its clock input open" 0 0]
  }
  lassign [trace_net [$input getNet]] status buffers gates
  if {$kind eq "buffer"} { incr buffers } else { incr gates }
  list $status $buffers $gates
}

# targets
# Each level's grouping is the specification's (section Release 2.0 plan): the row gate alone, or
# the row gate over 4 or 8 group gates. The design file must select the bank gates of that
# grouping, and each row must hold its gates.
set accumulator_gates {core.accumulator.bank*.row_bank.bank_gates.*}
set level_groups {gadwall_asap7 0 gadwall_ihp 4 gadwall_asap7_fast 8}
set design_text [read [open $project_dir/designs/$level.json]]
set selected ""
if {[regexp {rtl/bank_gates/row/} $design_text]} {
  set selected 0
} elseif {[regexp {rtl/bank_gates/row_(\d+)_groups/} $design_text -> groups]} {
  set selected $groups
}
set planned [expr {[dict exists $level_groups $level] ? [dict get $level_groups $level] : ""}]
verdict grouping [expr {$planned ne "" && $selected eq $planned}] \
  "the design file selects [expr {$selected eq "" ? "no" : $selected}] group gates a row, the specification [expr {$planned eq "" ? "none for this level" : $planned}]"
set gates_per_row [expr {$planned eq "" ? 0 : 1 + $planned}]

set flops {}
set gates {}
array set row_flops {}
array set row_gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set kind [dict get [clock_role [$inst getMaster]] kind]
  if {$kind eq "register" && [string match $accumulator_flops $name]} {
    lappend flops $inst
    regexp $accumulator_flop_regex $name -> row
    incr row_flops($row)
  } elseif {$kind eq "gate" && [string match $accumulator_gates $name]} {
    lappend gates $inst
    regexp {bank\[(\d+)\]} $name -> row
    incr row_gates($row)
  }
}
set rows [lsort -integer [array names row_flops]]
set row_size [expr {$accumulator_bins * $accumulator_layers}]

# mask flops
set short_rows [lmap row $rows { expr {$row_flops($row) != $row_size ? "row $row has $row_flops($row)" : [continue]} }]
verdict mask-flops [expr {[llength $rows] > 0 && ![llength $short_rows]}] [expr {[llength $short_rows] || ![llength $rows] \
  ? "[llength $flops] mask flops in [llength $rows] rows, [join [lrange $short_rows 0 4] {, }]" \
  : "[llength $flops] mask flops, $row_size in each of [llength $rows] rows"}]

# bank gates
set gate_faults {}
if {!$gates_per_row} { lappend gate_faults "the level has no grouping in the specification" }
foreach row $rows {
  set count [expr {[info exists row_gates($row)] ? $row_gates($row) : 0}]
  if {$count != $gates_per_row} { lappend gate_faults "row $row has $count" }
}
verdict bank-gates [expr {![llength $gate_faults]}] [expr {[llength $gate_faults] \
  ? "[llength $gates] clock gates, $gates_per_row a row expected, [join [lrange $gate_faults 0 4] {, }]" \
  : "[llength $gates] clock gates, $gates_per_row in each of [llength $rows] rows"}]

# clock paths
# Every target is reported with its path, and the verdict names the first faults.
set report [open $out_dir/polarity.rpt w]
puts $report "target\tcell\tsource\tbuffers\tgates"
foreach {step targets} [list flop-clocks $flops gate-clocks $gates] {
  set faults {}
  set buffer_counts {}
  set gate_levels {}
  foreach inst $targets {
    set name [string map {\\ ""} [$inst getName]]
    set role [clock_role [$inst getMaster]]
    set clock [$inst findITerm [dict get $role input]]
    if {[dict get $role falling]} {
      set result [list "[dict get $role kind] on the falling edge" 0 0]
    } elseif {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      set result [list "clock pin open" 0 0]
    } else {
      set result [trace_net [$clock getNet]]
    }
    lassign $result status buffers levels
    puts $report "$name\t[[$inst getMaster] getName]\t$status\t$buffers\t$levels"
    if {$status ne "ok"} {
      lappend faults "$name: $status"
      continue
    }
    lappend buffer_counts $buffers
    lappend gate_levels $levels
  }
  set gate_levels [lsort -integer -unique $gate_levels]
  set buffer_counts [lsort -integer -unique $buffer_counts]
  set buffer_text [lindex $buffer_counts 0]
  if {[llength $buffer_counts] > 1} { append buffer_text " to [lindex $buffer_counts end]" }
  set what [expr {$step eq "flop-clocks" ? "mask flops" : "clock gates"}]
  verdict $step [expr {[llength $targets] && ![llength $faults]}] [expr {[llength $faults] \
    ? "[llength $faults] of [llength $targets] $what not on the rising edge of clk, such as [join [lrange $faults 0 2] {; }]" \
    : "[llength $targets] $what on the rising edge of clk, with [join $gate_levels { or }] [expr {$gate_levels eq 1 ? "gate" : "gates"}] and $buffer_text [expr {$buffer_text eq 1 ? "buffer" : "buffers"}] from the port"}]
}
close $report

puts "clock polarity of $level_name, $netlist: $passed passed, $failed failed"
if {$failed} { exit 1 }
