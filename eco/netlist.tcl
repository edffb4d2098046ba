# Netlist edits of the ECO patches, by register, port and pin

# Registers go by their RTL names, without the suffix that synthesis appends after '$'.
proc index_registers {} {
  set ::registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regsub {\$_.*$} $name "" name]} {
      dict set ::registers $name $inst
    }
  }
  set ::eco_cells {}
  set ::eco_nets {}
}

proc find_instance {name} {
  if {[dict exists $::registers $name]} {
    return [dict get $::registers $name]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return $iterm
}

proc note_net {net} {
  if {$net ni $::eco_nets} { lappend ::eco_nets $net }
}

# A source is INSTANCE/PIN (the net on that pin), the name of a net that the patch made, or a net.
proc source_net {source} {
  if {[string match "_*_p_odb__dbNet" $source]} {
    set net $source
  } elseif {[regexp {^(.*)/([^/]+)$} $source -> name pin]} {
    set net [[find_iterm [find_instance $name] $pin] getNet]
    if {$net eq "NULL"} { error "eco: $source is not connected" }
  } else {
    set net [[ord::get_db_block] findNet ${source}_out]
    if {$net eq "NULL"} { error "eco: no cell $source of the patch" }
  }
  note_net $net
  return $net
}

# An output port's signal ahead of its port buffer
proc port_source {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [cell_kind [[$iterm getInst] getMaster]] eq "buffer"} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} { return [$input getNet] }
      }
    }
  }
  error "eco: port $port has no port buffer"
}

# An input port's signal after its port buffer
proc port_signal {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || [cell_kind [[[lindex $loads 0] getInst] getMaster]] ne "buffer"} {
    error "eco: port $port has no single port buffer"
  }
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

# A new cell NAME and the net of its output, NAME_out; INPUTS pairs pins with sources.
# Netlist readers keep cells and nets in one name space, so the two names differ.
proc eco_gate {name master output inputs} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "eco: no cell $master" }
  set inst [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block ${name}_out]
  [find_iterm $inst $output] connect $net
  foreach {pin source} $inputs {
    [find_iterm $inst $pin] connect [source_net $source]
  }
  lappend ::eco_cells $inst
  note_net $net
  return $inst
}

# A new cell put in front of a register pin: the source written @ is the net that the pin had.
proc eco_merge {register pin name master output inputs} {
  set iterm [find_iterm [find_instance $register] $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} { error "eco: $register/$pin is not connected" }
  $iterm disconnect
  set inst [eco_gate $name $master $output [string map [list @ $old] $inputs]]
  $iterm connect [[ord::get_db_block] findNet ${name}_out]
  return $inst
}

# Neither repair nor a later round may buffer, resize or remove the cell or its net.
proc eco_keep {name} {
  set block [ord::get_db_block]
  [$block findInst $name] setDoNotTouch 1
  [$block findNet ${name}_out] setDoNotTouch 1
}

# Each new cell goes to the mean place of the start cells on its nets, then of the new cells that
# have one, so that legalization puts it next to its loads and drivers.
proc place_eco_cells {cells} {
  set placed {}
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $cells {
      if {$inst in $placed} continue
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ($neighbour in $cells && $neighbour ni $placed)} continue
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} continue
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
      lappend placed $inst
    }
  }
  foreach inst $cells {
    if {$inst ni $placed} { error "eco: [$inst getName] has no placed neighbour" }
  }
}
