# Tracks, taps and power grid of gadwall_asap7

source $platform/openRoad/make_tracks.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# Rails on M1 and M2 feed M5 straps, which join the M8 and M9 mesh by stacked vias.
# M6 and M7 carry no straps and stay for signals. Most of the drop lies along the thin M5 straps
# between M8 crossings, so M8 and M9 repeat every 10.8 um, which took the estimate at placement
# from 1.6% to 0.4%.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cuts of V6 and V7 are spread to 78 nm, and V8 to 114 nm, as the deck's via spacing needs.
# Each M5 to M8 stack is held to eight rows of cuts (0.6 um). At the full 1.6 um of the M8 strap
# its M6 pad is taller than the 0.64 um that M6 allows across its direction, and the V7 array
# outgrows the M7 pad of V6, so the end cuts of V7 lose their 11 nm of M7 enclosure.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
pdngen
