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
gadwall_asap7_eco,bench_cycles,12717
gadwall_asap7_eco,bench_latency_cycles,33
gadwall_asap7_eco,bench_region_cycles,40
gadwall_asap7_eco,cell_area_um2,4882.54
gadwall_asap7_eco,core_area_um2,8745
gadwall_asap7_eco,die_area_um2,9158.02
gadwall_asap7_eco,excepted_endpoints,2978
gadwall_asap7_eco,exceptions,24
gadwall_asap7_eco,hold_slack_ns,0.006828
gadwall_asap7_eco,max_delays_ns,12.829
gadwall_asap7_eco,period_ns,0.943
gadwall_asap7_eco,power_mw,7.46329
gadwall_asap7_eco,setup_slack_ns,0.064394
gadwall_asap7_eco,synth_cells,25880
gadwall_asap7_eco,timed_endpoints,25940
gadwall_asap7_eco,wire_length_um,212256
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
gadwall_asap7_fast_eco,bench_cycles,12718
gadwall_asap7_fast_eco,bench_latency_cycles,33
gadwall_asap7_fast_eco,bench_region_cycles,40
gadwall_asap7_fast_eco,cell_area_um2,4935.71
gadwall_asap7_fast_eco,core_area_um2,8745
gadwall_asap7_fast_eco,die_area_um2,9158.02
gadwall_asap7_fast_eco,excepted_endpoints,2978
gadwall_asap7_fast_eco,exceptions,24
gadwall_asap7_fast_eco,hold_slack_ns,0.00925
gadwall_asap7_fast_eco,max_delays_ns,12.499
gadwall_asap7_fast_eco,period_ns,0.833
gadwall_asap7_fast_eco,power_mw,8.53378
gadwall_asap7_fast_eco,setup_slack_ns,0.034849
gadwall_asap7_fast_eco,synth_cells,25836
gadwall_asap7_fast_eco,timed_endpoints,25940
gadwall_asap7_fast_eco,wire_length_um,207393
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
gadwall_ihp_eco,bench_cycles,12718
gadwall_ihp_eco,bench_latency_cycles,33
gadwall_ihp_eco,bench_region_cycles,40
gadwall_ihp_eco,cell_area_um2,724379
gadwall_ihp_eco,core_area_um2,1.30418e+06
gadwall_ihp_eco,die_area_um2,1.33955e+06
gadwall_ihp_eco,excepted_endpoints,2978
gadwall_ihp_eco,exceptions,24
gadwall_ihp_eco,hold_slack_ns,0.052233
gadwall_ihp_eco,max_delays_ns,57.142
gadwall_ihp_eco,period_ns,5.714
gadwall_ihp_eco,power_mw,35.1279
gadwall_ihp_eco,setup_slack_ns,0.507886
gadwall_ihp_eco,synth_cells,30980
gadwall_ihp_eco,timed_endpoints,25940
gadwall_ihp_eco,wire_length_um,2.49037e+06
