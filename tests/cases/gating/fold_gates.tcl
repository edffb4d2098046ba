# Clock gates to clock enables: every flop behind a gate model moves to clk, with the gate's
# enable as its clock enable, and every memory write port behind one writes only while it is
# open. A gate clocked from another gate's output folds into one enable, the AND of both. Run
# after proc and flatten, before the memories are mapped.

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

# Flattening can leave a gate's enable or clock as one bit of a vector (group_enable, group_clk),
# and a rename would then take the whole vector. Every net at a latch or its AND is split first.
yosys splitnets c:proof_latch_* %x1 w:* %i c:proof_latch_* %co2 c:* %i %x1 w:* %i %u

# Nets of each gate
for {set gate 1} {$gate <= $gates} {incr gate} {
  set latch proof_latch_$gate
  set and_cell [single [listing [list c:$latch %co1 %co1 c:* %i c:$latch %d]] "clock AND after gate $gate"]
  yosys rename $and_cell proof_and_$gate
  set enable [single [listing [list c:$latch {%ci1:+[D]} w:* %i]] "enable of gate $gate"]
  set gated [single [listing [list c:proof_and_$gate {%co1:+[Y]} w:* %i]] "gated clock of gate $gate"]
  if {![string match proof_enable_* $enable]} {
    yosys rename $enable proof_enable_$gate
    set enable proof_enable_$gate
  }
  yosys rename $gated proof_gated_$gate
  yosys select -assert-count 2 w:$enable w:proof_gated_$gate %u s:1 %i
  set enables($gate) $enable
}

# Each gate's parent, if its clock comes from another gate
set nested 0
for {set gate 1} {$gate <= $gates} {incr gate} {
  set clock [single [listing [list c:proof_and_$gate {%ci1:+[A]} w:* %i]] "clock of gate $gate"]
  set parents($gate) ""
  if {[regexp {^proof_gated_([0-9]+)$} $clock -> parent]} {
    set parents($gate) $parent
    incr nested
  } elseif {$clock ne "clk"} {
    error "proof_gated_$gate is gated from $clock, not from clk or another gate"
  }
}

# A nested gate becomes a root gate on clk, with its AND cell taking both enables
set order {}
for {set gate 1} {$gate <= $gates} {incr gate} {
  set parent $parents($gate)
  if {$parent eq ""} {
    lappend order $gate
    continue
  }
  if {$parents($parent) ne ""} {
    error "proof_gated_$gate is gated from proof_gated_$parent, which is itself gated"
  }
  set order [linsert $order 0 $gate]
  yosys add -wire proof_folded_$gate 1
  yosys connect -port proof_and_$gate A $enables($parent)
  yosys connect -port proof_and_$gate B $enables($gate)
  yosys connect -port proof_and_$gate Y proof_folded_$gate
  yosys delete c:proof_latch_$gate
  set enables($gate) proof_folded_$gate
}

# Nested gates first, so that a parent's gated clock then reaches only its own flops
foreach gate $order {
  set gated proof_gated_$gate
  set enable $enables($gate)
  set flops [list w:$gated {%co1:+[CLK]} t:\$dff %i]
  set ports [list w:$gated {%co1:+[CLK]} t:\$memwr_v2 %i]
  set flop_names [listing $flops]
  set port_names [listing $ports]
  set readers [listing [list w:$gated %co1 c:* %i]]
  if {[llength $readers] != [llength $flop_names] + [llength $port_names]} {
    error "$gated reaches more than the clock pins of flops and memories: $readers"
  }

  if {$flop_names ne {}} {
    yosys chtype -set {$dffe} {*}$flops
    yosys setparam -set EN_POLARITY 1 w:$gated {%co1:+[CLK]} t:\$dffe %i
  }
  foreach flop $flop_names {
    yosys connect -port $flop EN $enable
    yosys connect -port $flop CLK clk
  }
  if {$port_names ne {}} {
    yosys chtype -set {$__gated_memwr} {*}$ports
  }
  foreach port $port_names {
    yosys connect -port $port GATE $enable
    yosys connect -port $port CLK clk
  }
  if {$parents($gate) eq ""} {
    yosys delete c:proof_latch_$gate c:proof_and_$gate
    puts "gate $gate: $gated, [llength $flop_names] flop cells, [llength $port_names] memory write ports"
  } else {
    puts "gate $gate: $gated below gate $parents($gate), [llength $flop_names] flop cells, [llength $port_names] memory write ports"
  }
}

yosys techmap -map [file dirname [info script]]/fold_map.v t:\$__gated_memwr
yosys chtype -map {$__plain_memwr} {$memwr_v2}
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys select -assert-none t:\$dff t:\$dffe t:\$memwr_v2 %u %u w:clk {%co1:+[CLK]} %d
yosys select -assert-none w:clk {%co1:-[CLK]} c:* %i
puts "folded $gates clock gates, $nested of them below another gate"
