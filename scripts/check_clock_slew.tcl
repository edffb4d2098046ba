# Slew at the clock pins of every register and clock gate, against the clock limit at the slow corner

source [file join [file dirname [info script]] .. flow lib common.tcl]
# An ECO level runs on its frozen level's settings under its own name.
set level_name [expr {[info exists ::env(LEVEL_NAME)] ? $::env(LEVEL_NAME) : $level}]
source $block_dir/clock.tcl
set stage_dir $::env(STAGE_DIR)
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

read_timing_libraries
read_db $stage_dir/gadwall_htf.odb
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
source $::env(CONSTRAINTS_DIR)/kit_$::KIT.tcl
set unit [expr {[sta::unit_scale time] < 1e-10 ? "ps" : "ns"}]
set block [ord::get_db_block]

# wires
# A stage that wrote its own SPEF is timed on it. A routed database without one is extracted
# here, and a placed one gets the placement estimate that the clock tree stage ends on.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $stage_dir/gadwall_htf.spef]} {
  read_spef $stage_dir/gadwall_htf.spef
  set wires "the stage's SPEF"
} elseif {$routed} {
  time_extracted $out_dir
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
puts "clock slew: $stage_dir on $wires at $slow_corner, limit $clock_max_transition $unit"

# clock pins
# Timers differ on the SDC's -clock_path limit once the clocks are propagated (OpenROAD's drops
# it), so the slews are read at the slow corner and compared with the kit's limit here.
# Spare flops are no functional registers while unused: every input, the clock
# included, tied low and the output open.
set spare_cells {spare_*}
# A spare cell is unused while every input is tied by a tie cell and no output drives anything.
proc unused_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL"} { return 0 }
      set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }]
      if {[llength $drivers] != 1 || ![is_tie_cell [[lindex $drivers 0] getMaster]]} { return 0 }
    }
  }
  return 1
}

set sinks {}
set kinds {register 0 gate 0}
set spares 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  if {[matches_any [$inst getName] $spare_cells] && [unused_spare $inst]} {
    incr spares
    continue
  }
  lappend sinks $pin register
  dict incr kinds register
}
set gates [get_cells -quiet -filter "ref_name =~ $clock_gate_masters" *]
foreach gate $gates {
  set clock_inputs [get_pins -quiet -of_objects $gate -filter "direction == input && is_clock == 1"]
  if {[llength $clock_inputs] != 1} {
    verdict "clock-gate-[get_full_name $gate]" 0 "[llength $clock_inputs] clock inputs on [get_property $gate ref_name]"
    continue
  }
  lappend sinks [lindex $clock_inputs 0] gate
  dict incr kinds gate
}
dict for {kind count} $kinds {
  if {!$count} { verdict "clock-slew-$kind" 0 "no $kind clock pins in the layout" }
}

# slews, by clock and kind of sink
set groups {}
set worst -1.0
set worst_pin ""
set rows {}
foreach {pin kind} $sinks {
  set name [get_full_name $pin]
  set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  set group "[expr {[llength $clocks] ? [join $clocks +] : "unclocked"}]-$kind"
  with_output_to_variable text { report_slews -scenes $slow_corner -digits 6 $pin }
  if {![regexp {\^\s+[-\d.]+:([-\d.]+)\s+v\s+[-\d.]+:([-\d.]+)} $text -> rise fall]} {
    dict lappend groups $group [list $name ""]
    lappend rows [list -1 $name $group]
    continue
  }
  set slew [expr {max($rise, $fall)}]
  dict lappend groups $group [list $name $slew]
  lappend rows [list $slew $name $group]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
}

dict for {group pins} $groups {
  set group_worst -1.0
  set group_worst_pin ""
  set over 0
  set missing 0
  foreach entry $pins {
    lassign $entry name slew
    if {$slew eq ""} {
      incr missing
      continue
    }
    if {$slew > $clock_max_transition} { incr over }
    if {$slew > $group_worst} {
      set group_worst $slew
      set group_worst_pin $name
    }
  }
  set detail [format "%d pins, worst %.3f %s at %s (limit %g %s)" [llength $pins] $group_worst $unit \
    $group_worst_pin $clock_max_transition $unit]
  if {$over} { append detail ", $over over the limit" }
  if {$missing} { append detail ", $missing without a slew at $slow_corner" }
  verdict "clock-slew-$group" [expr {!$over && !$missing && ![string match unclocked-* $group]}] $detail
}

if {$spares} { puts "clock slew: $spares unclocked spare flops left out" }

# every pin, worst first
set report [open $out_dir/clock_slew.rpt w]
puts $report "Slew at $slow_corner on $wires, limit $clock_max_transition $unit"
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row slew name group
  if {$slew < 0} {
    puts $report "      none    $name ($group)"
  } else {
    puts $report [format "%10.4f %s %s %s (%s)" $slew $unit [expr {$slew > $clock_max_transition ? "over" : "met "}] $name $group]
  }
}
close $report

puts [format "clock slew of %s at %s: %d passed, %d failed, worst %.3f %s at %s" \
  $level_name $slow_corner $passed $failed $worst $unit $worst_pin]
if {$failed} { exit 1 }
