name,figure,value
rce_bank,bench_rate_loop_cycles,16
rce_bank,cell_area_um2,2088.44
rce_bank,core_area_um2,6229.28
rce_bank,die_area_um2,6595.76
rce_bank,excepted_endpoints,0
rce_bank,exceptions,2
rce_bank,hold_slack_ns,0.006695
rce_bank,period_ns,0.84
rce_bank,power_mw,41.8381
rce_bank,setup_slack_ns,0.025341
rce_bank,synth_cells,12116
rce_bank,timed_endpoints,12898
rce_bank,wire_length_um,64535.9
rce_bank_1250,bench_rate_loop_cycles,16
rce_bank_1250,cell_area_um2,2249.46
rce_bank_1250,core_area_um2,6229.28
rce_bank_1250,die_area_um2,6595.76
rce_bank_1250,excepted_endpoints,0
rce_bank_1250,exceptions,2
rce_bank_1250,hold_slack_ns,0.006473
rce_bank_1250,period_ns,0.8
rce_bank_1250,power_mw,40.3644
rce_bank_1250,setup_slack_ns,0.024588
rce_bank_1250,synth_cells,13111
rce_bank_1250,timed_endpoints,12898
rce_bank_1250,wire_length_um,68059.1
rce_bank_eco,bench_rate_loop_cycles,16
rce_bank_eco,cell_area_um2,2093.62
rce_bank_eco,core_area_um2,6229.28
rce_bank_eco,die_area_um2,6595.76
rce_bank_eco,excepted_endpoints,0
rce_bank_eco,exceptions,2
rce_bank_eco,hold_slack_ns,0.006695
rce_bank_eco,period_ns,0.84
rce_bank_eco,power_mw,38.5614
rce_bank_eco,setup_slack_ns,0.024186
rce_bank_eco,synth_cells,12136
rce_bank_eco,timed_endpoints,12898
rce_bank_eco,wire_length_um,65518.7
rce_bank_f2048,bench_rate_loop_cycles,16
rce_bank_f2048,cell_area_um2,2285.6
rce_bank_f2048,core_area_um2,8808.89
rce_bank_f2048,die_area_um2,9243.72
rce_bank_f2048,excepted_endpoints,0
rce_bank_f2048,exceptions,2
rce_bank_f2048,hold_slack_ns,0.007751
rce_bank_f2048,period_ns,0.84
rce_bank_f2048,power_mw,49.6199
rce_bank_f2048,setup_slack_ns,0.025312
rce_bank_f2048,synth_cells,13537
rce_bank_f2048,timed_endpoints,13698
rce_bank_f2048,wire_length_um,82703.5
rce_bank_spare,bench_rate_loop_cycles,16
rce_bank_spare,cell_area_um2,2149.25
rce_bank_spare,core_area_um2,6229.28
rce_bank_spare,die_area_um2,6595.76
rce_bank_spare,excepted_endpoints,0
rce_bank_spare,exceptions,2
rce_bank_spare,hold_slack_ns,0.00547
rce_bank_spare,period_ns,0.84
rce_bank_spare,power_mw,38.6125
rce_bank_spare,setup_slack_ns,0.026695
rce_bank_spare,synth_cells,12136
rce_bank_spare,timed_endpoints,12898
rce_bank_spare,wire_length_um,66169.6
rce_top,bench_event_rate,1
rce_top,bench_pacing_latency_cycles,7
rce_top,bench_query_rate,1
rce_top,cell_area_um2,2489.94
rce_top,core_area_um2,46946
rce_top,die_area_um2,46946
rce_top,excepted_endpoints,336
rce_top,exceptions,16
rce_top,hold_slack_ns,0.005819
rce_top,max_delays_ns,15.84
rce_top,period_ns,0.84
rce_top,power_mw,196.219
rce_top,setup_slack_ns,0.016281
rce_top,synth_cells,11504
rce_top,timed_endpoints,14690
rce_top,wire_length_um,176890
rce_top_1250,bench_event_rate,1
rce_top_1250,bench_pacing_latency_cycles,7
rce_top_1250,bench_query_rate,1
rce_top_1250,cell_area_um2,2562.41
rce_top_1250,core_area_um2,46946
rce_top_1250,die_area_um2,46946
rce_top_1250,excepted_endpoints,336
rce_top_1250,exceptions,16
rce_top_1250,hold_slack_ns,0.007683
rce_top_1250,max_delays_ns,15.8
rce_top_1250,period_ns,0.8
rce_top_1250,power_mw,190.241
rce_top_1250,setup_slack_ns,0.005715
rce_top_1250,synth_cells,12764
rce_top_1250,timed_endpoints,14702
rce_top_1250,wire_length_um,177607
rce_top_1250_eco3,bench_event_rate,1
rce_top_1250_eco3,bench_pacing_latency_cycles,7
rce_top_1250_eco3,bench_query_rate,1
rce_top_1250_eco3,cell_area_um2,2565.61
rce_top_1250_eco3,core_area_um2,46946
rce_top_1250_eco3,die_area_um2,46946
rce_top_1250_eco3,excepted_endpoints,336
rce_top_1250_eco3,exceptions,16
rce_top_1250_eco3,hold_slack_ns,0.007683
rce_top_1250_eco3,max_delays_ns,15.8
rce_top_1250_eco3,period_ns,0.8
rce_top_1250_eco3,power_mw,190.241
rce_top_1250_eco3,setup_slack_ns,0.005713
rce_top_1250_eco3,synth_cells,13930
rce_top_1250_eco3,timed_endpoints,14702
rce_top_1250_eco3,wire_length_um,177842
rce_top_eco,bench_event_rate,1
rce_top_eco,bench_pacing_latency_cycles,7
rce_top_eco,bench_query_rate,1
rce_top_eco,cell_area_um2,2453.76
rce_top_eco,core_area_um2,46946
rce_top_eco,die_area_um2,46946
rce_top_eco,excepted_endpoints,336
rce_top_eco,exceptions,16
rce_top_eco,hold_slack_ns,0.006879
rce_top_eco,max_delays_ns,15.84
rce_top_eco,period_ns,0.84
rce_top_eco,power_mw,181.637
rce_top_eco,setup_slack_ns,0.016898
rce_top_eco,synth_cells,11705
rce_top_eco,timed_endpoints,14686
rce_top_eco,wire_length_um,175270
rce_top_eco3,bench_event_rate,1
rce_top_eco3,bench_pacing_latency_cycles,7
rce_top_eco3,bench_query_rate,1
rce_top_eco3,cell_area_um2,2456.96
rce_top_eco3,core_area_um2,46946
rce_top_eco3,die_area_um2,46946
rce_top_eco3,excepted_endpoints,336
rce_top_eco3,exceptions,16
rce_top_eco3,hold_slack_ns,0.006879
rce_top_eco3,max_delays_ns,15.84
rce_top_eco3,period_ns,0.84
rce_top_eco3,power_mw,181.637
rce_top_eco3,setup_slack_ns,0.016879
rce_top_eco3,synth_cells,11583
rce_top_eco3,timed_endpoints,14686
rce_top_eco3,wire_length_um,175470
rce_top_f2048,bench_event_rate,1
rce_top_f2048,bench_pacing_latency_cycles,7
rce_top_f2048,bench_query_rate,1
rce_top_f2048,cell_area_um2,2508.46
rce_top_f2048,core_area_um2,62148.6
rce_top_f2048,die_area_um2,62148.6
rce_top_f2048,excepted_endpoints,336
rce_top_f2048,exceptions,16
rce_top_f2048,hold_slack_ns,0.008048
rce_top_f2048,max_delays_ns,15.84
rce_top_f2048,period_ns,0.84
rce_top_f2048,power_mw,225.594
rce_top_f2048,setup_slack_ns,0.011519
rce_top_f2048,synth_cells,12761
rce_top_f2048,timed_endpoints,14754
rce_top_f2048,wire_length_um,186707
rce_top_f2048_eco3,bench_event_rate,1
rce_top_f2048_eco3,bench_pacing_latency_cycles,7
rce_top_f2048_eco3,bench_query_rate,1
rce_top_f2048_eco3,cell_area_um2,2511.67
rce_top_f2048_eco3,core_area_um2,62148.6
rce_top_f2048_eco3,die_area_um2,62148.6
rce_top_f2048_eco3,excepted_endpoints,336
rce_top_f2048_eco3,exceptions,16
rce_top_f2048_eco3,hold_slack_ns,0.008048
rce_top_f2048_eco3,max_delays_ns,15.84
rce_top_f2048_eco3,period_ns,0.84
rce_top_f2048_eco3,power_mw,225.595
rce_top_f2048_eco3,setup_slack_ns,0.011519
rce_top_f2048_eco3,synth_cells,12714
rce_top_f2048_eco3,timed_endpoints,14754
rce_top_f2048_eco3,wire_length_um,186818
rce_top_metal,bench_event_rate,1
rce_top_metal,bench_pacing_latency_cycles,7
rce_top_metal,bench_query_rate,1
rce_top_metal,cell_area_um2,2565.39
rce_top_metal,core_area_um2,46946
rce_top_metal,die_area_um2,46946
rce_top_metal,excepted_endpoints,336
rce_top_metal,exceptions,16
rce_top_metal,hold_slack_ns,0.007579
rce_top_metal,max_delays_ns,15.84
rce_top_metal,period_ns,0.84
rce_top_metal,power_mw,182.115
rce_top_metal,setup_slack_ns,0.025634
rce_top_metal,synth_cells,11523
rce_top_metal,timed_endpoints,14686
rce_top_metal,wire_length_um,176340
rce_top_metal_eco3,bench_event_rate,1
rce_top_metal_eco3,bench_pacing_latency_cycles,7
rce_top_metal_eco3,bench_query_rate,1
rce_top_metal_eco3,cell_area_um2,2565.39
rce_top_metal_eco3,core_area_um2,46946
rce_top_metal_eco3,die_area_um2,46946
rce_top_metal_eco3,excepted_endpoints,336
rce_top_metal_eco3,exceptions,16
rce_top_metal_eco3,hold_slack_ns,0.007579
rce_top_metal_eco3,max_delays_ns,15.84
rce_top_metal_eco3,period_ns,0.84
rce_top_metal_eco3,power_mw,182.115
rce_top_metal_eco3,setup_slack_ns,0.025641
rce_top_metal_eco3,synth_cells,11518
rce_top_metal_eco3,timed_endpoints,14686
rce_top_metal_eco3,wire_length_um,176498
rce_top_spare,bench_event_rate,1
rce_top_spare,bench_pacing_latency_cycles,7
rce_top_spare,bench_query_rate,1
rce_top_spare,cell_area_um2,2565.39
rce_top_spare,core_area_um2,46946
rce_top_spare,die_area_um2,46946
rce_top_spare,excepted_endpoints,336
rce_top_spare,exceptions,16
rce_top_spare,hold_slack_ns,0.007579
rce_top_spare,max_delays_ns,15.84
rce_top_spare,period_ns,0.84
rce_top_spare,power_mw,182.115
rce_top_spare,setup_slack_ns,0.023846
rce_top_spare,synth_cells,11506
rce_top_spare,timed_endpoints,14686
rce_top_spare,wire_length_um,176135
