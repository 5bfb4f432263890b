name,figure,value
drs,bench_mpps,19.501
drs,bench_window_end_ns,342582
drs,bench_window_start_ns,188742
drs,cell_area_um2,364746
drs,core_area_um2,5.161e+06
drs,die_area_um2,5.27966e+06
drs,excepted_endpoints,378
drs,exceptions,11
drs,hold_slack_ns,0.089098
drs,max_delays_ns,12
drs,period_ns,12.82
drs,power_mw,82.3127
drs,setup_slack_ns,0.27701
drs,synth_cells,18649
drs,timed_endpoints,29442
drs,wire_length_um,2.50155e+06
drs_f85,bench_mpps,21.259
drs_f85,bench_window_end_ns,322900
drs_f85,bench_window_start_ns,181780
drs_f85,cell_area_um2,370592
drs_f85,core_area_um2,5.1621e+06
drs_f85,die_area_um2,5.28078e+06
drs_f85,excepted_endpoints,378
drs_f85,exceptions,11
drs_f85,hold_slack_ns,0.097108
drs_f85,max_delays_ns,11
drs_f85,period_ns,11.76
drs_f85,power_mw,87.333
drs_f85,setup_slack_ns,0.175503
drs_f85,synth_cells,19320
drs_f85,timed_endpoints,29454
drs_f85,wire_length_um,2.52945e+06
drs_p4,bench_mpps,19.501
drs_p4,bench_window_end_ns,342582
drs_p4,bench_window_start_ns,188742
drs_p4,cell_area_um2,352743
drs_p4,core_area_um2,4.49418e+06
drs_p4,die_area_um2,4.60069e+06
drs_p4,excepted_endpoints,378
drs_p4,exceptions,11
drs_p4,hold_slack_ns,0.091686
drs_p4,max_delays_ns,12
drs_p4,period_ns,12.82
drs_p4,power_mw,73.5077
drs_p4,setup_slack_ns,0.417051
drs_p4,synth_cells,18020
drs_p4,timed_endpoints,28298
drs_p4,wire_length_um,2.27812e+06
drs_revb,bench_mpps,19.501
drs_revb,bench_window_end_ns,342582
drs_revb,bench_window_start_ns,188742
drs_revb,cell_area_um2,364746
drs_revb,core_area_um2,5.161e+06
drs_revb,die_area_um2,5.27966e+06
drs_revb,excepted_endpoints,378
drs_revb,exceptions,11
drs_revb,hold_slack_ns,0.089098
drs_revb,max_delays_ns,12
drs_revb,period_ns,12.82
drs_revb,power_mw,82.3285
drs_revb,setup_slack_ns,0.276165
drs_revb,synth_cells,18848
drs_revb,timed_endpoints,29454
drs_revb,wire_length_um,2.50959e+06
