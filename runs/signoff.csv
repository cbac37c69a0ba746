name,figure,value
ssp_channel,bench_interp_multipliers,3
ssp_channel,bench_pulse_cycles,772
ssp_channel,bench_steady_end_ns,133124
ssp_channel,bench_steady_start_ns,65991
ssp_channel,cell_area_um2,619070
ssp_channel,core_area_um2,1.97962e+06
ssp_channel,die_area_um2,2.02788e+06
ssp_channel,hold_slack_ns,0.081634
ssp_channel,period_ns,8.695
ssp_channel,power_mw,57.9362
ssp_channel,setup_slack_ns,-0.328804
ssp_channel,synth_cells,37772
ssp_channel,wire_length_um,1.48222e+06
