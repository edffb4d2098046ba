# Kit and stage settings of gadwall_asap7

set platform $::env(FLOW_HOME)/platforms/asap7

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
# Each group is read from one release, as in synthesis; the folder holds a later SIMPLE file too.
set library_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner {SS FF TT} {
  set libraries($corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} $library_groups {
      lappend libraries($corner) {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    }
  }
}
set slow_corner SS
set fast_corner FF
set rc_script $platform/setRC.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICGx*DC_*}

# floorplan
# die width and height in um, fixed at RTL freeze from the scan netlist at 58% of the L
set die_size {110.484 82.890}
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set outline_step_x 0.108
set core_margin {1.08 1.08}
set pin_layers {horizontal M4 vertical M5}
set signal_layers M2-M7
set supply_pin_layer M9

# scan
set scan_twins {}
foreach vt {R L SL} {
  foreach drive {1 2 3} {
    dict set scan_twins DFFHQNx${drive}_ASAP7_75t_$vt SDFHx${drive}_ASAP7_75t_$vt
  }
}
set scan_flop_masters SDFH*_ASAP7_75t_*
set scan_enable_pin SE
set scan_data_pin SI
# The scan flops have only QN, so every flop on a chain inverts.
set scan_output_pins {QN}
set scan_inverted_outputs {QN}
set scan_tie_tile 4.0
set scan_tie_fanout 16
set tie_low_cell {TIELOx1_ASAP7_75t_R L}

# placement
set port_buffer BUFx2_ASAP7_75t_L
set place_density 0.66
set slvt_pattern *_ASAP7_75t_SL
set slvt_max_share 0.35

# spares
# Half groups on a 40 um grid, 8 groups of 18 cells, so that any register has a group within
# about 22 um (the specification's section Release 2.0 plan).
set spare_pitch 40.0
set spare_size half

# routing
# Global routing keeps 10% of each signal layer back. The platform's 25% left one to three gcell
# edges over their cut capacity, in the densest band of row slices.
set layer_adjustments {M2 0.1 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set antenna_diode ""
# Each threshold flavour needs fillers of its own implant.
set filler_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set extraction_rules $platform/rcx_patterns.rules
