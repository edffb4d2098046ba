# Scan chain tracing, shared by the stitch stage and the floorplan check

# The port that a clock pin's net comes from, through buffers and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inputs [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set clock_inputs [lmap iterm $inputs { expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]} }]
    if {[llength $clock_inputs]} { set inputs $clock_inputs }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# The scan output of a flop: its first pin among the kit's scan output pins.
proc scan_output {inst} {
  foreach pin $::scan_output_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "[$inst getName] has none of the scan outputs $::scan_output_pins"
}

# Where a net leads along the chain, through buffers and inverters: a list of the scan data pin
# (or port name) reached and the inverters passed, or an empty list if it reaches none or several.
proc chain_step {net port} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} { lappend found [list $port $inversions] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $::scan_data_pin && [string match $::scan_flop_masters [[$inst getMaster] getName]]} {
        lappend found [list $iterm $inversions]
        continue
      }
      set kind [cell_kind [$inst getMaster]]
      if {$kind eq "other"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
        }
      }
    }
  }
  if {[llength $found] != 1} { return {} }
  return [lindex $found 0]
}

# One chain from scan_in[index] to scan_out[index]: a dict of flops (names in order), clocks
# (ports of their clock pins), inversions (between the two ports) and end (1 if it reaches scan_out).
# A flop inverts when its scan output is the inverted one.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set port "scan_out\[$index\]"
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set clocks {}
  set inversions 0
  set limit [llength [$block getInsts]]
  while {[llength $flops] <= $limit} {
    set step [chain_step $net $port]
    if {![llength $step]} { return [dict create flops $flops clocks $clocks inversions $inversions end 0] }
    lassign $step target passed
    incr inversions $passed
    if {$target eq $port} { return [dict create flops $flops clocks $clocks inversions $inversions end 1] }
    set inst [$target getInst]
    lappend flops [$inst getName]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni $clocks} { lappend clocks $clock }
    set output [scan_output $inst]
    if {[[$output getMTerm] getName] in $::scan_inverted_outputs} { incr inversions }
    set net [$output getNet]
    if {$net eq "NULL"} { return [dict create flops $flops clocks $clocks inversions $inversions end 0] }
  }
  return [dict create flops $flops clocks $clocks inversions $inversions end 0]
}

# Chains as a table that the scan shift simulation reads: one line a chain, flops from scan_in on.
proc write_chains {file} {
  set out [open $file w]
  puts $out "chain\tclock\tlength\tinversions\tflops"
  for {set index 0} {$index < $::scan_chains} {incr index} {
    set chain [trace_chain $index]
    puts $out [join [list $index [join [dict get $chain clocks] ,] [llength [dict get $chain flops]] \
      [dict get $chain inversions] [string map {\\ ""} [join [dict get $chain flops] " "]]] \t]
  }
  close $out
}
