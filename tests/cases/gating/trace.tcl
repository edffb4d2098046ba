# Readable counterexample: the start registers in which the two copies differ, then the port
# inputs of each cycle where they change. Usage: tclsh trace.tcl MITER.map TRACE.cex

lassign $argv map_file cex_file

proc add_bit {table name bit index} {
  upvar $table bits
  dict set bits $name $bit $index
}

set inputs {}
set starts {}
set fh [open $map_file]
while {[gets $fh line] >= 0} {
  lassign $line kind index bit name
  if {$kind eq "input" && $name ne "clk"} {
    add_bit inputs $name $bit $index
  } elseif {$kind eq "init" && [regexp {^(released|gated)\.(.*)$} $name -> side register]} {
    dict set starts $register $side $bit $index
  }
}
close $fh

set values {}
set frames 0
set fh [open $cex_file]
while {[gets $fh line] >= 0} {
  if {[regexp {^pi0*([0-9]+)@([0-9]+)=([01])$} $line -> index frame value]} {
    dict set values $index,$frame $value
    set frames [expr {max($frames, $frame + 1)}]
  }
}
close $fh

proc word {bits values frame} {
  set text ""
  foreach bit [lsort -integer -decreasing [dict keys $bits]] {
    set key [dict get $bits $bit],$frame
    append text [expr {[dict exists $values $key] ? [dict get $values $key] : "x"}]
  }
  if {[string first x $text] < 0 && [string length $text] > 4} {
    return [format %llx [expr "0b$text"]]
  }
  return $text
}

puts "start state, registers that differ between the copies:"
foreach register [lsort [dict keys $starts]] {
  set sides [dict get $starts $register]
  if {![dict exists $sides released] || ![dict exists $sides gated]} {
    continue
  }
  set released [word [dict get $sides released] $values 0]
  set gated [word [dict get $sides gated] $values 0]
  if {$released ne $gated} {
    puts "  $register: released $released, gated $gated"
  }
}

set previous {}
for {set frame 0} {$frame < $frames} {incr frame} {
  set line {}
  foreach name [dict keys $inputs] {
    set value [word [dict get $inputs $name] $values $frame]
    if {![dict exists $previous $name] || [dict get $previous $name] ne $value} {
      lappend line "$name=$value"
    }
    dict set previous $name $value
  }
  puts "cycle $frame: [join $line {, }]"
}
