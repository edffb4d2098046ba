# File list and chain table of the scan shift simulation

set kit $::env(KIT)
set netlist [file normalize $::env(NETLIST)]
set chains_file $::env(CHAINS)
set out_dir [file normalize $::env(OUT_DIR)]
set project_dir [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out_dir

# kit cells that gate the clock or repeat it
switch $kit {
  asap7 {
    set gate_pattern ICG*
    set repeater_patterns {BUF* INV*}
  }
  ihp {
    set gate_pattern sg13g2_slgcp_*
    set repeater_patterns {sg13g2_buf_* sg13g2_inv_*}
  }
  default { error "scan: no cells known for kit $kit" }
}

# gated flops
# The clock nets below each clock gate are followed through the tree's buffers, so that the
# report can say how many flops of each chain shift only through an open gate.
set in [open $netlist]
set text [read $in]
close $in
set pin_nets {}
set gated_nets {}
set gates 0
set repeaters {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
  set name [string trimleft $name \\]
  set wiring {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
    dict set wiring $pin $net
  }
  dict set pin_nets $name $wiring
  if {[string match $gate_pattern $master]} {
    incr gates
    dict set gated_nets [dict get $wiring GCLK] 1
  }
  foreach pattern $repeater_patterns {
    if {[string match $pattern $master]} { lappend repeaters $wiring }
  }
}
unset text
set grown 1
while {$grown} {
  set grown 0
  foreach wiring $repeaters {
    if {![dict exists $wiring A] || ![dict exists $gated_nets [dict get $wiring A]]} continue
    foreach output {Y X} {
      if {[dict exists $wiring $output] && ![dict exists $gated_nets [dict get $wiring $output]]} {
        dict set gated_nets [dict get $wiring $output] 1
        set grown 1
      }
    }
  }
}

# chain table
set models [open $::env(MODELS)]
set args [open $out_dir/files.f w]
puts -nonewline $args [read $models]
close $models
puts $args $netlist
puts $args $project_dir/tb/gadwall_scan_tb.sv
set table [open $chains_file]
gets $table
set chains 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] chain clock length inversions flops
  set gated 0
  foreach flop [split $flops " "] {
    if {![dict exists $pin_nets $flop]} { error "scan: chain $chain lists $flop, which the netlist lacks" }
    if {[dict exists $gated_nets [dict get $pin_nets $flop CLK]]} { incr gated }
  }
  puts $args "+length$chain=$length +inversions$chain=$inversions +gated$chain=$gated"
  puts "scan: chain $chain on $clock, $length flops, $inversions inversions, $gated behind clock gates"
  incr chains
}
close $table
close $args
puts "scan: $chains chains, $gates clock gates"
