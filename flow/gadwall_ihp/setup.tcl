# Kit and stage settings of gadwall_ihp

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# libraries
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
set libraries(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set libraries(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set libraries(typ) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set slow_corner slow
set fast_corner fast
set rc_script $platform/setRC.tcl
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}

# floorplan
# die width and height in um, fixed at RTL freeze from the scan netlist at 58% of the L
set die_size {1337.280 1001.700}
set site CoreSite
set site_width 0.48
set row_height 3.78
set outline_step_x 0.48
set core_margin {7.68 7.56}
set pin_layers {horizontal Metal3 vertical Metal2}
set signal_layers Metal2-Metal5
set supply_pin_layer TopMetal1

# scan
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_flop_masters sg13g2_sdf*
set scan_enable_pin SCE
set scan_data_pin SCD
set scan_output_pins {Q}
set scan_inverted_outputs {Q_N}
set scan_tie_tile 40.0
# The kit's fanout limit of 8 holds on tie nets too.
set scan_tie_fanout 8
set tie_low_cell {sg13g2_tielo L_LO}

# placement
set port_buffer sg13g2_buf_1
set place_density 0.66
# Cell density at the inner corner of the notch during global placement, as the reach in um and
# the cap in percent. The reach is about one west slice (29 um), and the cap under half the target.
set notch_corner_density {30 30}

# spares
# Half groups on a 300 um grid, so that any register has a group within about 180 um (the
# specification's section Release 2.0 plan).
set spare_pitch 300.0
set spare_size half

# routing
# Metal2 carries most pin access and crowds first, so global routing keeps 40% of it back and 30%
# of Metal3, the upper layers 15%. At 0.65 and 0.5 some 45 gcell edges under the notch were over
# their cut capacity.
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
# Fill cells alone: the kit's decap cells break its Metal1 rules beside routed wires.
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set extraction_rules $platform/rcx_patterns.rules
# Sign-off extracts the slow corner at maximum RC and the fast one at minimum, 12% more and less
# capacitance than the platform's one set of rules, so the flow's own timing of routed wires does
# the same. Without it the flow read 0.589 ns on an input wire that sign-off read at 0.662 ns.
set extraction_scale {slow 1.12 fast 0.88}
