name,figure,value
hpt_top,bench_capacity_per_kcycle,1000
hpt_top,bench_cycles,10987
hpt_top,bench_records_per_kcycle,889
hpt_top,bench_update_end_ns,4676
hpt_top,bench_update_start_ns,2428
hpt_top,cell_area_um2,7470.88
hpt_top,core_area_um2,26335
hpt_top,die_area_um2,26708.2
hpt_top,excepted_endpoints,423
hpt_top,exceptions,14
hpt_top,hold_slack_ns,0.009719
hpt_top,max_delays_ns,2.111
hpt_top,period_ns,1.111
hpt_top,power_mw,98.1803
hpt_top,setup_slack_ns,0.097295
hpt_top,synth_cells,43757
hpt_top,timed_endpoints,43570
hpt_top,wire_length_um,328178
hpt_top_1g,bench_capacity_per_kcycle,1000
hpt_top_1g,bench_cycles,10990
hpt_top_1g,bench_freeze_cycles_16,54
hpt_top_1g,bench_freeze_cycles_64,149
hpt_top_1g,bench_freeze_drops_16,41
hpt_top_1g,bench_freeze_drops_64,117
hpt_top_1g,bench_records_per_kcycle,800
hpt_top_1g,bench_records_per_kcycle_16,800
hpt_top_1g,bench_records_per_kcycle_64,800
hpt_top_1g,bench_update_end_ns,4209
hpt_top_1g,bench_update_start_ns,2188
hpt_top_1g,cell_area_um2,7563.19
hpt_top_1g,core_area_um2,26335
hpt_top_1g,die_area_um2,26708.2
hpt_top_1g,excepted_endpoints,423
hpt_top_1g,exceptions,14
hpt_top_1g,hold_slack_ns,0.010589
hpt_top_1g,max_delays_ns,1
hpt_top_1g,period_ns,1
hpt_top_1g,power_mw,108.545
hpt_top_1g,setup_slack_ns,0.051396
hpt_top_1g,synth_cells,43779
hpt_top_1g,timed_endpoints,43598
hpt_top_1g,wire_length_um,330124
hpt_top_1g_eco2,bench_capacity_per_kcycle,1000
hpt_top_1g_eco2,bench_cycles,10990
hpt_top_1g_eco2,bench_freeze_cycles_16,54
hpt_top_1g_eco2,bench_freeze_cycles_64,149
hpt_top_1g_eco2,bench_freeze_drops_16,41
hpt_top_1g_eco2,bench_freeze_drops_64,117
hpt_top_1g_eco2,bench_records_per_kcycle,800
hpt_top_1g_eco2,bench_records_per_kcycle_16,800
hpt_top_1g_eco2,bench_records_per_kcycle_64,800
hpt_top_1g_eco2,bench_update_end_ns,4209
hpt_top_1g_eco2,bench_update_start_ns,2188
hpt_top_1g_eco2,cell_area_um2,7524.69
hpt_top_1g_eco2,core_area_um2,26335
hpt_top_1g_eco2,die_area_um2,26708.2
hpt_top_1g_eco2,excepted_endpoints,425
hpt_top_1g_eco2,exceptions,16
hpt_top_1g_eco2,hold_slack_ns,0.010875
hpt_top_1g_eco2,max_delays_ns,1.2
hpt_top_1g_eco2,period_ns,1
hpt_top_1g_eco2,power_mw,108.443
hpt_top_1g_eco2,setup_slack_ns,0.035097
hpt_top_1g_eco2,synth_cells,43962
hpt_top_1g_eco2,timed_endpoints,43597
hpt_top_1g_eco2,wire_length_um,331473
hpt_top_2s,bench_capacity_per_kcycle,500
hpt_top_2s,bench_cycles,11078
hpt_top_2s,bench_freeze_cycles_16,70
hpt_top_2s,bench_freeze_cycles_64,165
hpt_top_2s,bench_freeze_drops_16,60
hpt_top_2s,bench_freeze_drops_64,145
hpt_top_2s,bench_records_per_kcycle,500
hpt_top_2s,bench_records_per_kcycle_16,499
hpt_top_2s,bench_records_per_kcycle_64,499
hpt_top_2s,bench_update_end_ns,4716
hpt_top_2s,bench_update_start_ns,2448
hpt_top_2s,cell_area_um2,4499.45
hpt_top_2s,core_area_um2,15023.2
hpt_top_2s,die_area_um2,15305.5
hpt_top_2s,excepted_endpoints,425
hpt_top_2s,exceptions,16
hpt_top_2s,hold_slack_ns,0.010098
hpt_top_2s,max_delays_ns,2.241
hpt_top_2s,period_ns,1.111
hpt_top_2s,power_mw,50.2513
hpt_top_2s,setup_slack_ns,0.066623
hpt_top_2s,synth_cells,25771
hpt_top_2s,timed_endpoints,26633
hpt_top_2s,wire_length_um,191727
hpt_top_eco1,bench_capacity_per_kcycle,1000
hpt_top_eco1,bench_cycles,10987
hpt_top_eco1,bench_freeze_cycles_16,53
hpt_top_eco1,bench_freeze_cycles_64,149
hpt_top_eco1,bench_freeze_drops_16,45
hpt_top_eco1,bench_freeze_drops_64,130
hpt_top_eco1,bench_records_per_kcycle,889
hpt_top_eco1,bench_records_per_kcycle_16,888
hpt_top_eco1,bench_records_per_kcycle_64,889
hpt_top_eco1,bench_update_end_ns,4676
hpt_top_eco1,bench_update_start_ns,2428
hpt_top_eco1,cell_area_um2,7479.31
hpt_top_eco1,core_area_um2,26335
hpt_top_eco1,die_area_um2,26708.2
hpt_top_eco1,eco_cells_changed,272
hpt_top_eco1,excepted_endpoints,423
hpt_top_eco1,exceptions,14
hpt_top_eco1,hold_slack_ns,0.009728
hpt_top_eco1,max_delays_ns,2.111
hpt_top_eco1,period_ns,1.111
hpt_top_eco1,power_mw,98.1944
hpt_top_eco1,setup_slack_ns,0.097214
hpt_top_eco1,synth_cells,43925
hpt_top_eco1,timed_endpoints,43598
hpt_top_eco1,wire_length_um,331097
