name,figure,value
gadwall_asap7,bench_cycles,12717
gadwall_asap7,bench_latency_cycles,33
gadwall_asap7,bench_region_cycles,40
gadwall_asap7,cell_area_um2,4874.08
gadwall_asap7,core_area_um2,8745
gadwall_asap7,die_area_um2,9158.02
gadwall_asap7,excepted_endpoints,2984
gadwall_asap7,exceptions,24
gadwall_asap7,hold_slack_ns,0.006772
gadwall_asap7,max_delays_ns,12.829
gadwall_asap7,period_ns,0.943
gadwall_asap7,power_mw,7.5681
gadwall_asap7,setup_slack_ns,0.062307
gadwall_asap7,synth_cells,25682
gadwall_asap7,timed_endpoints,25943
gadwall_asap7,wire_length_um,209434
gadwall_asap7_eco,bench_cycles,12717
gadwall_asap7_eco,bench_latency_cycles,33
gadwall_asap7_eco,bench_region_cycles,40
gadwall_asap7_eco,cell_area_um2,4874.08
gadwall_asap7_eco,core_area_um2,8745
gadwall_asap7_eco,die_area_um2,9158.02
gadwall_asap7_eco,excepted_endpoints,2998
gadwall_asap7_eco,exceptions,25
gadwall_asap7_eco,hold_slack_ns,0.006537
gadwall_asap7_eco,max_delays_ns,12.829
gadwall_asap7_eco,period_ns,0.943
gadwall_asap7_eco,power_mw,7.56891
gadwall_asap7_eco,setup_slack_ns,0.062307
gadwall_asap7_eco,synth_cells,25789
gadwall_asap7_eco,timed_endpoints,25948
gadwall_asap7_eco,wire_length_um,209560
gadwall_asap7_fast,bench_cycles,12718
gadwall_asap7_fast,bench_latency_cycles,33
gadwall_asap7_fast,bench_region_cycles,40
gadwall_asap7_fast,cell_area_um2,4905.12
gadwall_asap7_fast,core_area_um2,8745
gadwall_asap7_fast,die_area_um2,9158.02
gadwall_asap7_fast,excepted_endpoints,2986
gadwall_asap7_fast,exceptions,24
gadwall_asap7_fast,hold_slack_ns,0.006373
gadwall_asap7_fast,max_delays_ns,12.499
gadwall_asap7_fast,period_ns,0.833
gadwall_asap7_fast,power_mw,6.83417
gadwall_asap7_fast,setup_slack_ns,0.033048
gadwall_asap7_fast,synth_cells,26216
gadwall_asap7_fast,timed_endpoints,26200
gadwall_asap7_fast,wire_length_um,199713
gadwall_asap7_fast_eco,bench_cycles,12718
gadwall_asap7_fast_eco,bench_latency_cycles,33
gadwall_asap7_fast_eco,bench_region_cycles,40
gadwall_asap7_fast_eco,cell_area_um2,4905.12
gadwall_asap7_fast_eco,core_area_um2,8745
gadwall_asap7_fast_eco,die_area_um2,9158.02
gadwall_asap7_fast_eco,excepted_endpoints,3000
gadwall_asap7_fast_eco,exceptions,25
gadwall_asap7_fast_eco,hold_slack_ns,0.006373
gadwall_asap7_fast_eco,max_delays_ns,12.499
gadwall_asap7_fast_eco,period_ns,0.833
gadwall_asap7_fast_eco,power_mw,6.83498
gadwall_asap7_fast_eco,setup_slack_ns,0.032496
gadwall_asap7_fast_eco,synth_cells,26255
gadwall_asap7_fast_eco,timed_endpoints,26205
gadwall_asap7_fast_eco,wire_length_um,199842
gadwall_ihp,bench_cycles,12718
gadwall_ihp,bench_latency_cycles,33
gadwall_ihp,bench_region_cycles,40
gadwall_ihp,cell_area_um2,733351
gadwall_ihp,core_area_um2,1.30418e+06
gadwall_ihp,die_area_um2,1.33955e+06
gadwall_ihp,excepted_endpoints,2976
gadwall_ihp,exceptions,24
gadwall_ihp,hold_slack_ns,0.076456
gadwall_ihp,max_delays_ns,57.142
gadwall_ihp,period_ns,5.714
gadwall_ihp,power_mw,28.7351
gadwall_ihp,setup_slack_ns,0.583874
gadwall_ihp,synth_cells,31300
gadwall_ihp,timed_endpoints,26067
gadwall_ihp,wire_length_um,2.58054e+06
gadwall_ihp_eco,bench_cycles,12718
gadwall_ihp_eco,bench_latency_cycles,33
gadwall_ihp_eco,bench_region_cycles,40
gadwall_ihp_eco,cell_area_um2,733351
gadwall_ihp_eco,core_area_um2,1.30418e+06
gadwall_ihp_eco,die_area_um2,1.33955e+06
gadwall_ihp_eco,excepted_endpoints,2992
gadwall_ihp_eco,exceptions,25
gadwall_ihp_eco,hold_slack_ns,0.076456
gadwall_ihp_eco,max_delays_ns,57.142
gadwall_ihp_eco,period_ns,5.714
gadwall_ihp_eco,power_mw,28.7382
gadwall_ihp_eco,setup_slack_ns,0.583874
gadwall_ihp_eco,synth_cells,31490
gadwall_ihp_eco,timed_endpoints,26073
gadwall_ihp_eco,wire_length_um,2.58133e+06
