# Reach of the spare groups in a layout: the distance from every register to its nearest group

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/lib/spares.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_libraries $slow_corner
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# groups
# Every group must hold the whole mix of the level's group size, each cell unused: its inputs on
# tie cells and its outputs open.
set faults {}
set groups [spare_groups_in_layout]
if {![llength $groups]} { lappend faults "no spare group in the layout" }
set mix [spare_group_mix $::env(KIT) $spare_size]
set wanted [tcl::mathop::+ {*}[lmap {function master count} $mix { set count }]]
set table [open $out_dir/groups.tsv w]
puts $table "group\tx_um\ty_um\tcells\tunused"
foreach group $groups {
  lassign $group name x y count
  set unused 0
  foreach {function master number} $mix {
    for {set index 0} {$index < $number} {incr index} {
      set inst [$block findInst spare_${name}_$function$index]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        lappend faults "group $name has no $master as spare_${name}_$function$index"
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { set used 1 }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${name}_input_tie*_out [$net getName]])} { set used 1 }
      }
      if {!$used} { incr unused }
    }
  }
  puts $table [join [list $name [format %.1f $x] [format %.1f $y] $count $unused] \t]
  if {$unused != $wanted} { lappend faults "group $name has $unused of $wanted cells unused" }
}
close $table

# registers
set registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend registers [list [string map {\\ ""} [$inst getName]] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {![llength $registers]} { lappend faults "no register in the layout" }

foreach fault $faults { puts "FAIL spares: $fault" }
if {[llength $faults]} { exit 1 }
lassign [spare_reach $registers $groups] largest percentile farthest
puts [format "PASS spares: %d groups of %d cells, %d registers, reach max %.1f um, 95%% %.1f um (farthest %s)" \
  [llength $groups] $wanted [llength $registers] $largest $percentile $farthest]
