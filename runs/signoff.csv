name,figure,value
ssp_channel,bench_interp_multipliers,3
ssp_channel,bench_pulse_cycles,772
ssp_channel,bench_steady_end_ns,103436
ssp_channel,bench_steady_start_ns,36302
ssp_channel,cell_area_um2,623722
ssp_channel,core_area_um2,1.97962e+06
ssp_channel,die_area_um2,2.02788e+06
ssp_channel,excepted_endpoints,24
ssp_channel,exceptions,10
ssp_channel,hold_slack_ns,0.049164
ssp_channel,max_delays_ns,3.195
ssp_channel,period_ns,8.695
ssp_channel,power_mw,59.0764
ssp_channel,setup_slack_ns,0.885338
ssp_channel,synth_cells,37611
ssp_channel,timed_endpoints,26236
ssp_channel,wire_length_um,1.58364e+06
ssp_channel_125,bench_interp_multipliers,3
ssp_channel_125,bench_pulse_cycles,772
ssp_channel_125,bench_steady_end_ns,95157
ssp_channel_125,bench_steady_start_ns,33397
ssp_channel_125,cell_area_um2,623722
ssp_channel_125,core_area_um2,1.97962e+06
ssp_channel_125,die_area_um2,2.02788e+06
ssp_channel_125,excepted_endpoints,24
ssp_channel_125,exceptions,10
ssp_channel_125,hold_slack_ns,0.049164
ssp_channel_125,max_delays_ns,2.5
ssp_channel_125,period_ns,8
ssp_channel_125,power_mw,64.2133
ssp_channel_125,setup_slack_ns,0.237288
ssp_channel_125,synth_cells,37611
ssp_channel_125,timed_endpoints,26236
ssp_channel_125,wire_length_um,1.58364e+06
ssp_top,bench_interp_multipliers,3
ssp_top,bench_pulse_cycles,772
ssp_top,bench_steady_end_ns,133150
ssp_top,bench_steady_start_ns,66017
ssp_top,cell_area_um2,560174
ssp_top,core_area_um2,1.08904e+07
ssp_top,die_area_um2,1.10226e+07
ssp_top,excepted_endpoints,84
ssp_top,exceptions,11
ssp_top,hold_slack_ns,0.06573
ssp_top,max_delays_ns,8.695
ssp_top,period_ns,8.695
ssp_top,power_mw,269.957
ssp_top,prf_khz,148.964
ssp_top,pulse_cycle_margin,24
ssp_top,setup_slack_ns,0.79301
ssp_top,synth_cells,10752
ssp_top,timed_endpoints,30622
ssp_top,wire_length_um,3.80271e+06
ssp_top_125,bench_interp_multipliers,3
ssp_top_125,bench_pulse_cycles,772
ssp_top_125,bench_steady_end_ns,122493
ssp_top_125,bench_steady_start_ns,60733
ssp_top_125,cell_area_um2,560174
ssp_top_125,core_area_um2,1.08904e+07
ssp_top_125,die_area_um2,1.10226e+07
ssp_top_125,excepted_endpoints,84
ssp_top_125,exceptions,11
ssp_top_125,hold_slack_ns,0.06573
ssp_top_125,max_delays_ns,8
ssp_top_125,period_ns,8
ssp_top_125,power_mw,293.431
ssp_top_125,prf_khz,161.917
ssp_top_125,pulse_cycle_margin,24
ssp_top_125,setup_slack_ns,0.22023
ssp_top_125,synth_cells,10752
ssp_top_125,timed_endpoints,30622
ssp_top_125,wire_length_um,3.80271e+06
