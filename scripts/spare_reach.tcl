# Reach of the spare groups in a layout: the distance from every register to its nearest group

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/lib/spares.tcl
source [file join [file dirname [info script]] used_spares.tcl]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_libraries $slow_corner
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# groups
# Every group must hold the whole mix of the level's group size, each cell unused: its inputs on
# tie cells and its outputs open. On an ECO level the cells in the patch's list must be used and
# every other cell unused, and a group that the patch uses must still be whole. An input tie
# counts as used when its net reaches a cell outside its group.
set faults {}
set eco [expr {[info exists ::env(LEVEL_NAME)] && $::env(LEVEL_NAME) ne $level}]
set listed {}
if {$eco && [catch {read_used_spares $::env(LEVEL_NAME)} listed]} {
  lappend faults $listed
  set listed {}
}
set groups [spare_groups_in_layout]
if {![llength $groups]} { lappend faults "no spare group in the layout" }
set mix [spare_group_mix $::env(KIT) $spare_size]
set wanted [tcl::mathop::+ {*}[lmap {function master count} $mix { set count }]]
set table [open $out_dir/groups.tsv w]
puts $table "group\tx_um\ty_um\tcells\tunused\tused"
set known {}
set patch_groups {}
foreach group $groups {
  lassign $group name x y count
  set unused 0
  set used_cells {}
  foreach {function master number} $mix {
    for {set index 0} {$index < $number} {incr index} {
      set cell spare_${name}_$function$index
      set inst [$block findInst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        lappend faults "group $name has no $master as $cell"
        continue
      }
      lappend known $cell
      set used 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${name}_input_tie*_out [$net getName]])} { set used 1 }
      }
      if {$used} { lappend used_cells $cell } else { incr unused }
    }
  }
  for {set index 0} {[set inst [$block findInst spare_${name}_input_tie$index]] ne "NULL"} {incr index} {
    lappend known [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      set outside [llength [$net getBTerms]]
      foreach load [$net getITerms] { incr outside [expr {![string match spare_${name}_* [[$load getInst] getName]]}] }
      if {$outside} { lappend used_cells [$inst getName] }
    }
  }

  puts $table [join [list $name [format %.1f $x] [format %.1f $y] $count $unused \
    [expr {[llength $used_cells] ? [join $used_cells ,] : "-"}]] \t]
  if {!$eco} {
    if {$unused != $wanted} { lappend faults "group $name has $unused of $wanted cells unused" }
    foreach cell $used_cells {
      if {[string match *_input_tie* $cell]} { lappend faults "$cell drives cells outside its group" }
    }
    continue
  }
  foreach cell $used_cells {
    if {$cell ni $listed} { lappend faults "$cell is used but not in the patch's list of used spares" }
  }
  foreach cell $listed {
    if {[string match spare_${name}_* $cell] && $cell in $known && $cell ni $used_cells} {
      lappend faults "$cell is in the patch's list of used spares but unused"
    }
  }
  if {[llength $used_cells]} {
    lappend patch_groups "$name: [join [lmap cell $used_cells { string range $cell [string length spare_${name}_] end }] {, }]"
  }
}
close $table
foreach cell $listed {
  if {$cell ni $known} { lappend faults "$cell in the patch's list of used spares is no cell of a spare group" }
}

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
set patch_text ""
if {$eco} {
  set patch_text [format ", the patch uses %d cells in %d groups (%s)" [llength $listed] [llength $patch_groups] [join $patch_groups {; }]]
}
puts [format "PASS spares: %d groups of %d cells%s, %d registers, reach max %.1f um, 95%% %.1f um (farthest %s)" \
  [llength $groups] $wanted $patch_text [llength $registers] $largest $percentile $farthest]
