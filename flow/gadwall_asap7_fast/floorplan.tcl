# Tracks, taps and grid settings of gadwall_asap7_fast: those of gadwall_asap7

source $flow_dir/gadwall_asap7/floorplan.tcl
