# Spare cells that an ECO level's patch uses, one instance name a line

# The list is eco/NAME/used_spares.txt, or the file that USED_SPARES names. A line that names no
# spare cell is an error, so a damaged list can't pass as a short one.
proc read_used_spares {name} {
  set file $::project_dir/eco/$name/used_spares.txt
  if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} { set file $::env(USED_SPARES) }
  if {![file exists $file]} { error "no list of used spares, $file" }
  set channel [open $file]
  set names {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^spare_\w+$} $line]} {
      close $channel
      error "$file line $number names no spare cell: $line"
    }
    lappend names $line
  }
  close $channel
  lsort -unique $names
}
