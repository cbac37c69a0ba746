name,figure,value
ssp_channel,bench_interp_multipliers,3
ssp_channel,bench_pulse_cycles,772
ssp_channel,bench_steady_end_ns,103436
ssp_channel,bench_steady_start_ns,36302
ssp_channel,cell_area_um2,606855
ssp_channel,core_area_um2,1.97962e+06
ssp_channel,die_area_um2,2.02788e+06
ssp_channel,excepted_endpoints,24
ssp_channel,exceptions,10
ssp_channel,hold_slack_ns,0.048431
ssp_channel,max_delays_ns,5.217
ssp_channel,period_ns,8.695
ssp_channel,power_mw,56.5557
ssp_channel,setup_slack_ns,0.290807
ssp_channel,synth_cells,37611
ssp_channel,timed_endpoints,26236
ssp_channel,wire_length_um,1.49129e+06
ssp_top,bench_interp_multipliers,3
ssp_top,bench_pulse_cycles,772
ssp_top,bench_steady_end_ns,133124
ssp_top,bench_steady_start_ns,65991
ssp_top,cell_area_um2,533546
ssp_top,core_area_um2,1.08904e+07
ssp_top,die_area_um2,1.10226e+07
ssp_top,excepted_endpoints,84
ssp_top,exceptions,11
ssp_top,hold_slack_ns,0.082878
ssp_top,max_delays_ns,8.695
ssp_top,period_ns,8.695
ssp_top,power_mw,253.42
ssp_top,prf_khz,148.964
ssp_top,pulse_cycle_margin,24
ssp_top,setup_slack_ns,0.208679
ssp_top,synth_cells,10717
ssp_top,timed_endpoints,30096
ssp_top,wire_length_um,3.44856e+06
ssp_top_clip,bench_interp_multipliers,3
ssp_top_clip,bench_pulse_cycles,772
ssp_top_clip,bench_steady_end_ns,133124
ssp_top_clip,bench_steady_start_ns,65991
ssp_top_clip,cell_area_um2,535885
ssp_top_clip,core_area_um2,1.08904e+07
ssp_top_clip,die_area_um2,1.10226e+07
ssp_top_clip,excepted_endpoints,84
ssp_top_clip,exceptions,11
ssp_top_clip,hold_slack_ns,0.017022
ssp_top_clip,max_delays_ns,8.695
ssp_top_clip,period_ns,8.695
ssp_top_clip,power_mw,253.592
ssp_top_clip,prf_khz,148.964
ssp_top_clip,pulse_cycle_margin,24
ssp_top_clip,setup_slack_ns,0.190068
ssp_top_clip,synth_cells,10776
ssp_top_clip,timed_endpoints,30196
ssp_top_clip,wire_length_um,3.48627e+06
