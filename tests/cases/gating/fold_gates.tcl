# Clock gates to clock enables: every flop behind a gate model moves to clk, with the gate's
# enable as its clock enable, and every memory write port behind one writes only while it is
# open. Run after proc and flatten, before the memories are mapped.

proc listing {selection} {
  set text [yosys tee -q -s result.string select -list {*}$selection]
  set names {}
  foreach line [split [string trim $text] "\n"] {
    if {$line ne ""} {
      lappend names [lindex [split $line /] end]
    }
  }
  return $names
}

proc single {names what} {
  if {[llength $names] != 1} {
    error "expected one $what, found: $names"
  }
  return [lindex $names 0]
}

yosys cd $::env(PROOF_TOP)
yosys opt_clean

# Plain names first: select reads brackets as a pattern, and $12 also matches $procmux$12
set gates 0
foreach latch [listing {t:$dlatch}] {
  incr gates
  yosys rename $latch proof_latch_$gates
}

# The latch's hold branch is left as an undefined mux input, and the latch takes the other one
yosys opt_expr -mux_undef c:proof_latch_* {%ci1:+[D]} %ci1 t:\$mux %i
yosys opt_clean

for {set gate 1} {$gate <= $gates} {incr gate} {
  set latch proof_latch_$gate
  set and_cell [single [listing [list c:$latch %co1 %co1 c:* %i c:$latch %d]] "clock AND after gate $gate"]
  yosys rename $and_cell proof_and_$gate
  set enable [single [listing [list c:$latch {%ci1:+[D]} w:* %i]] "enable of gate $gate"]
  set clock [single [listing [list c:proof_and_$gate {%ci1:+[A]} w:* %i]] "clock of gate $gate"]
  set gated [single [listing [list c:proof_and_$gate {%co1:+[Y]} w:* %i]] "gated clock of gate $gate"]
  if {$clock ne "clk"} {
    error "$gated is gated from $clock, not from clk"
  }
  yosys rename $enable proof_enable_$gate
  yosys rename $gated proof_gated_$gate

  set flops [list w:proof_gated_$gate {%co1:+[CLK]} t:\$dff %i]
  set ports [list w:proof_gated_$gate {%co1:+[CLK]} t:\$memwr_v2 %i]
  set flop_names [listing $flops]
  set port_names [listing $ports]
  set readers [listing [list w:proof_gated_$gate %co1 c:* %i]]
  if {[llength $readers] != [llength $flop_names] + [llength $port_names]} {
    error "$gated reaches more than the clock pins of flops and memories: $readers"
  }

  if {$flop_names ne {}} {
    yosys chtype -set {$dffe} {*}$flops
    yosys setparam -set EN_POLARITY 1 w:proof_gated_$gate {%co1:+[CLK]} t:\$dffe %i
  }
  foreach flop $flop_names {
    yosys connect -port $flop EN proof_enable_$gate
    yosys connect -port $flop CLK clk
  }
  if {$port_names ne {}} {
    yosys chtype -set {$__gated_memwr} {*}$ports
  }
  foreach port $port_names {
    yosys connect -port $port GATE proof_enable_$gate
    yosys connect -port $port CLK clk
  }
  yosys delete c:$latch c:proof_and_$gate
  puts "gate $gate: $gated, [llength $flop_names] flop cells, [llength $port_names] memory write ports"
}

yosys techmap -map [file dirname [info script]]/fold_map.v t:\$__gated_memwr
yosys chtype -map {$__plain_memwr} {$memwr_v2}
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys select -assert-none t:\$dff t:\$dffe t:\$memwr_v2 %u %u w:clk {%co1:+[CLK]} %d
yosys select -assert-none w:clk {%co1:-[CLK]} c:* %i
puts "folded $gates clock gates"
