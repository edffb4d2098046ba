# Subtrees of the accumulator's clock gates: leaves under each gate, their sinks and wire, and the
# place of each row gate against its group gates

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/lib/slices.tcl
source $block_dir/clock.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_libraries $slow_corner
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half the perimeter of a net's pins, in microns.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# The leaves below a gate: tree buffers whose nets drive registers, with their sinks and spans.
proc gate_leaves {gate} {
  set leaves {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[cell_kind [$inst getMaster]] eq "buffer"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves [list [$net getName] $sinks [net_span $net]] }
  }
  return $leaves
}

# bins of each gate
# A group gate's bins are those of its mask flops; a row gate's are those of its group gates.
set table [open $out_dir/clock_groups.tsv w]
puts $table "gate\trow\tbins\tflops\tleaves\tsinks_max\tspan_max_um\tspan_mean_um\tx_um\ty_um"
set groups {}
set rows {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match $clock_gate_masters [[$inst getMaster] getName]]} continue
  if {![regexp {accumulator\.bank\[(\d+)\]\.row_bank\.bank_gates\.(row_gate|groups\[(\d+)\]\.group_gate)} $name -> row kind group]} continue
  set leaves [gate_leaves $inst]
  set flops 0
  set bins {}
  foreach leaf $leaves {
    foreach iterm [[$block findNet [lindex $leaf 0]] getITerms] {
      set sink [string map {\\ ""} [[$iterm getInst] getName]]
      if {[$iterm isInputSignal] && [regexp $accumulator_flop_regex $sink -> flop_row bit]} {
        incr flops
        lappend bins [expr {$bit / $accumulator_layers}]
      }
    }
  }
  set bins [lsort -integer -unique $bins]
  set spans [lmap leaf $leaves { lindex $leaf 2 }]
  set sinks [lmap leaf $leaves { lindex $leaf 1 }]
  lassign [centre $inst] x y
  set bin_text [expr {[llength $bins] ? "[lindex $bins 0]-[lindex $bins end]" : "-"}]
  puts $table [join [list $name $row $bin_text $flops [llength $leaves] \
    [expr {[llength $sinks] ? [tcl::mathfunc::max {*}$sinks] : 0}] \
    [format %.1f [expr {[llength $spans] ? [tcl::mathfunc::max {*}$spans] : 0}]] \
    [format %.1f [expr {[llength $spans] ? [tcl::mathop::+ {*}$spans] / [llength $spans] : 0}]] \
    [format %.1f $x] [format %.1f $y]] \t]
  if {$kind eq "row_gate"} {
    dict set rows $row [list $x $y]
  } else {
    dict set groups "$row $group" [list $x $y $bins [llength $leaves] $flops $spans]
  }
}
close $table

# summary
# The fold lies between the west arm's last bin and the first bin under the notch.
set fold [expr {$west_arm_bins - 1}]
if {[dict size $groups]} {
  set leaf_counts [lmap {key value} $groups { lindex $value 3 }]
  set flop_counts [lmap {key value} $groups { lindex $value 4 }]
  puts [format "clock groups: %d group gates, %d to %d flops and %d to %d leaves each" [dict size $groups] \
    [tcl::mathfunc::min {*}$flop_counts] [tcl::mathfunc::max {*}$flop_counts] \
    [tcl::mathfunc::min {*}$leaf_counts] [tcl::mathfunc::max {*}$leaf_counts]]
  set straddling {}
  set other {}
  dict for {key value} $groups {
    set bins [lindex $value 2]
    if {$fold in $bins && ($fold + 1) in $bins} {
      lappend straddling {*}[lindex $value 5]
    } else {
      lappend other {*}[lindex $value 5]
    }
  }
  foreach {label spans} [list "straddling the fold at bins $fold and [expr {$fold + 1}]" $straddling "elsewhere" $other] {
    if {[llength $spans]} {
      puts [format "clock groups: leaves of groups %s, %d leaves, span max %.1f um, mean %.1f um" $label \
        [llength $spans] [tcl::mathfunc::max {*}$spans] [expr {[tcl::mathop::+ {*}$spans] / [llength $spans]}]]
    }
  }
  set distances {}
  dict for {key value} $groups {
    lassign $key row group
    lassign [dict get $rows $row] row_x row_y
    lappend distances [expr {abs([lindex $value 0] - $row_x) + abs([lindex $value 1] - $row_y)}]
  }
  puts [format "clock groups: row gate to its group gates, mean %.1f um, max %.1f um" \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
} else {
  set leaf_counts [lmap {key value} $rows { llength [gate_leaves [$block findInst "core.accumulator.bank\[$key\].row_bank.bank_gates.row_gate.gate"]] }]
  puts "clock groups: [dict size $rows] row gates, no group gates"
}
