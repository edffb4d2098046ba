# Far-fix trial: the start's timing into the register that the trial's patch serves

set eco_dir [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $eco_dir .. flow lib common.tcl]
source $block_dir/clock.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_timing_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_flow_constraints
time_extracted $stage_dir

# register by its RTL name, as the round finds it
set target $::env(TRIAL_REGISTER)
set found {}
foreach cell [all_registers -cells] {
  set name [string map {\\ ""} [get_full_name $cell]]
  regsub {\$_.*$} $name "" name
  if {$name eq $target} { lappend found $cell }
}
if {[llength $found] != 1} { error "trial: [llength $found] registers named $target" }
set pin [get_pins -of_objects [lindex $found 0] -filter "name == D"]
if {![llength $pin]} { error "trial: $target has no pin D" }

set report [open $stage_dir/before.rpt w]
foreach {delay corner} [list max $slow_corner max $fast_corner min $slow_corner min $fast_corner] {
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
  if {![llength $paths]} { error "trial: no $delay path to [get_full_name $pin] at $corner" }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "trial: before, %s at %s into %s: %+.3f" [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
    [get_full_name $pin] $slack]
  with_output_to_variable text {
    report_checks -to $pin -path_delay $delay -scenes $corner -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 3 -no_line_splits
  }
  puts $report $text
}
close $report
