# Synthesis of one level, run by tools/tools.mk from the project root

set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
set_thread_count $::env(THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Every register stays under its RTL name and polarity, also constant and
# duplicate ones, so that the RTL checks and the equivalence job pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
# The design file's defines give the identification register its kit, grade and release.
foreach define $::env(SYNTH_DEFINES) {
    read_rtl -define $define
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $top $::env(SYNTH_FILES)
link_design
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Layout swaps every flop for its slower scan twin, so paths between registers
# are built 5% shorter than the constraints ask.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out/stages
write_netlist $out/$top.v

# Reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 50 > $out/paths.rpt

# Worst setup slack at register inputs, by module path with indices dropped
set worst [dict create]
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    regsub -all {\[[0-9]+\]} [get_full_name $pin] {} name
    set module [join [lrange [split [lindex [split $name /] 0] .] 0 end-1] .]
    if {![dict exists $worst $module] || $slack < [dict get $worst $module]} {
        dict set worst $module $slack
    }
}
set by_module [open $out/slack_by_module.rpt w]
foreach {module slack} [lsort -stride 2 -index 1 -real $worst] {
    puts $by_module [format "%12.3f  %s" $slack $module]
}
close $by_module

# Summary with the share of each threshold (ASAP7 names end in _L, _R or _SL)
set cells [get_cells *]
set total [llength $cells]
set flops [llength [all_registers]]
set area 0.0
set flavors [dict create]
foreach cell $cells {
    set area [expr {$area + [get_property $cell area]}]
    set flavor all
    regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> flavor
    dict incr flavors $flavor
}
set summary [open $out/summary.rpt w]
puts $summary [format "cells %d\nflops %d\narea %.1f" $total $flops $area]
dict for {flavor count} $flavors {
    puts $summary [format "threshold %s %d cells, %.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $summary
