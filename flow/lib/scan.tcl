# Scan flop swap

# Every flop with a scan twin becomes that twin, but for the listed synchronizer stages.
# The masters differ in pins, so each flop is made anew under its own name and wired as before.
# Scan data pins are tied low and enables join scan_en until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]

set tie_master [$db findMaster [lindex $tie_low_cell 0]]
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
[$tie findITerm [lindex $tie_low_cell 1]] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master] || [matches_any $name $plain_flops]} continue
  set wiring {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend wiring [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $wiring { [$twin findITerm $pin] connect $net }
  [$twin findITerm $scan_enable_pin] connect $enable_net
  [$twin findITerm $scan_data_pin] connect $tie_net
  incr swapped
}
set plain {}
foreach flop [all_registers -cells] {
  if {[get_property $flop ref_name] ni [dict values $scan_twins]} { lappend plain [get_name $flop] }
}
puts "scan: $swapped flops swapped, [llength $plain] left plain: [join [lsort $plain] {, }]"
