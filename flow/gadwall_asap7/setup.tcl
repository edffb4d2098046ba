# Kit and stage settings of gadwall_asap7

set platform $::env(FLOW_HOME)/platforms/asap7

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set library_groups {AO INVBUF OA SEQ SIMPLE}
foreach corner {SS FF TT} {
  set libraries($corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach group $library_groups {
      lappend libraries($corner) {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    }
  }
}
set slow_corner SS
set rc_script $platform/setRC.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICGx*DC_*}

# floorplan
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
set scan_tie_tile 4.0
set scan_tie_fanout 16
set tie_low_cell {TIELOx1_ASAP7_75t_R L}

# placement
set place_density 0.66
set slvt_pattern *_ASAP7_75t_SL
set slvt_max_share 0.35
