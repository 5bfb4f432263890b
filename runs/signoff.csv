name,figure,value
drs,bench_mpps,19.501
drs,bench_window_end_ns,342582
drs,bench_window_start_ns,188742
drs,cell_area_um2,363866
drs,core_area_um2,5.1621e+06
drs,die_area_um2,5.28078e+06
drs,excepted_endpoints,370
drs,exceptions,11
drs,hold_slack_ns,0.101424
drs,max_delays_ns,12
drs,period_ns,12.82
drs,power_mw,83.4163
drs,setup_slack_ns,0.400016
drs,synth_cells,18760
drs,timed_endpoints,29437
drs,wire_length_um,2.49285e+06
drs_f85,bench_mpps,21.259
drs_f85,bench_window_end_ns,322900
drs_f85,bench_window_start_ns,181780
drs_f85,cell_area_um2,369142
drs_f85,core_area_um2,5.1621e+06
drs_f85,die_area_um2,5.28078e+06
drs_f85,excepted_endpoints,370
drs_f85,exceptions,11
drs_f85,hold_slack_ns,0.092411
drs_f85,max_delays_ns,11
drs_f85,period_ns,11.76
drs_f85,power_mw,88
drs_f85,setup_slack_ns,0.504751
drs_f85,synth_cells,19367
drs_f85,timed_endpoints,29449
drs_f85,wire_length_um,2.49293e+06
drs_p4,bench_mpps,19.501
drs_p4,bench_window_end_ns,342582
drs_p4,bench_window_start_ns,188742
drs_p4,cell_area_um2,351452
drs_p4,core_area_um2,4.48924e+06
drs_p4,die_area_um2,4.59566e+06
drs_p4,excepted_endpoints,370
drs_p4,exceptions,11
drs_p4,hold_slack_ns,0.080295
drs_p4,max_delays_ns,12
drs_p4,period_ns,12.82
drs_p4,power_mw,74.5868
drs_p4,setup_slack_ns,0.437465
drs_p4,synth_cells,17575
drs_p4,timed_endpoints,28293
drs_p4,wire_length_um,2.25629e+06
drs_revb,bench_mpps,19.501
drs_revb,bench_window_end_ns,342582
drs_revb,bench_window_start_ns,188742
drs_revb,cell_area_um2,363866
drs_revb,core_area_um2,5.1621e+06
drs_revb,die_area_um2,5.28078e+06
drs_revb,excepted_endpoints,370
drs_revb,exceptions,11
drs_revb,hold_slack_ns,0.101424
drs_revb,max_delays_ns,12
drs_revb,period_ns,12.82
drs_revb,power_mw,83.4336
drs_revb,setup_slack_ns,0.404897
drs_revb,synth_cells,18629
drs_revb,timed_endpoints,29449
drs_revb,wire_length_um,2.50195e+06
