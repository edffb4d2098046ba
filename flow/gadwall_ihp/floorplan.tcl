# Tracks and power grid of gadwall_ihp

# tracks
# Signal tracks follow the cells' pin grid (0.48 um across, 0.42 um along the rows); the platform's miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# Metal1 rails rise to TopMetal1 straps, and Metal5 straps tie those together across the rows.
# Metal5 straps lie between two rails and stay under 1 um wide: wider ones blocked the rails'
# via stacks to TopMetal1 for several rows on either side.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 6.0
add_pdn_stripe -grid core -layer Metal5 -width 0.8 -pitch 75.6 -offset 4.77
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
pdngen
