# Clock tree edges of a layout, for the power split by unit (scripts/power_units.py)
#
# Reads the layout that sign-off judged (ODB) and writes one line per clock net
# connection: the driving cell (or the clock port) and the cell that it clocks.
# The walk starts at the clock ports and goes through every buffer, inverter and
# clock gate on the way; a flop or any other cell ends it.
#
#   ODB=final.odb PORTS="clk cfg_clk" OUT=edges.tsv openroad -exit -no_init scripts/clock_edges.tcl

set odb $::env(ODB)
set out_path $::env(OUT)
set ports [split $::env(PORTS)]

read_db $odb
set block [ord::get_db_block]

# A cell passes the clock on when it has one output and is a buffer, an inverter
# or a clock gate.
proc passes_clock {master} {
  set name [$master getName]
  return [regexp -nocase {^(BUF|INV|ICG|HB|CKINV)|(_buf_|_inv_|_slgcp_|_lgcp_|_dlygate)} $name]
}

set out [open $out_path w]
puts $out "driver\tsink\tsink_cell"
set queue {}
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts stderr "ERROR: no clock port $port"
    exit 1
  }
  lappend queue [list $port [$bterm getNet]]
}

set seen [dict create]
set count 0
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] driver net
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    puts $out "$driver\t[$inst getName]\t[$master getName]"
    incr count
    if {[passes_clock $master]} {
      foreach out_term [$inst getITerms] {
        if {[$out_term isOutputSignal] && [$out_term getNet] ne "NULL"} {
          lappend queue [list [$inst getName] [$out_term getNet]]
        }
      }
    }
  }
}
close $out
if {$count == 0} {
  puts stderr "ERROR: no clock sinks found"
  exit 1
}
puts "EDGES $count"
