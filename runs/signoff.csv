name,figure,value
gadwall_asap7,bench_cycles,12717
gadwall_asap7,bench_latency_cycles,33
gadwall_asap7,bench_region_cycles,40
gadwall_asap7,cell_area_um2,4861.69
gadwall_asap7,core_area_um2,8745
gadwall_asap7,die_area_um2,9158.02
gadwall_asap7,excepted_endpoints,2968
gadwall_asap7,exceptions,24
gadwall_asap7,hold_slack_ns,0.006827
gadwall_asap7,max_delays_ns,12.829
gadwall_asap7,period_ns,0.943
gadwall_asap7,power_mw,7.46273
gadwall_asap7,setup_slack_ns,0.064405
gadwall_asap7,synth_cells,25811
gadwall_asap7,timed_endpoints,25935
gadwall_asap7,wire_length_um,211813
gadwall_asap7_fast,bench_cycles,12718
gadwall_asap7_fast,bench_latency_cycles,33
gadwall_asap7_fast,bench_region_cycles,40
gadwall_asap7_fast,cell_area_um2,4914.77
gadwall_asap7_fast,core_area_um2,8745
gadwall_asap7_fast,die_area_um2,9158.02
gadwall_asap7_fast,excepted_endpoints,2968
gadwall_asap7_fast,exceptions,24
gadwall_asap7_fast,hold_slack_ns,0.009244
gadwall_asap7_fast,max_delays_ns,12.499
gadwall_asap7_fast,period_ns,0.833
gadwall_asap7_fast,power_mw,8.53294
gadwall_asap7_fast,setup_slack_ns,0.034859
gadwall_asap7_fast,synth_cells,25732
gadwall_asap7_fast,timed_endpoints,25935
gadwall_asap7_fast,wire_length_um,206890
gadwall_ihp,bench_cycles,12718
gadwall_ihp,bench_latency_cycles,33
gadwall_ihp,bench_region_cycles,40
gadwall_ihp,cell_area_um2,719665
gadwall_ihp,core_area_um2,1.30418e+06
gadwall_ihp,die_area_um2,1.33955e+06
gadwall_ihp,excepted_endpoints,2968
gadwall_ihp,exceptions,24
gadwall_ihp,hold_slack_ns,0.052186
gadwall_ihp,max_delays_ns,57.142
gadwall_ihp,period_ns,5.714
gadwall_ihp,power_mw,35.1203
gadwall_ihp,setup_slack_ns,0.50827
gadwall_ihp,synth_cells,30795
gadwall_ihp,timed_endpoints,25935
gadwall_ihp,wire_length_um,2.4804e+06
