name,figure,value
coupar_tpg,bench_channels_per_crossing,192
coupar_tpg,bench_latency_cycles,15
coupar_tpg,cell_area_um2,1381.47
coupar_tpg,core_area_um2,78818.2
coupar_tpg,die_area_um2,79106.5
coupar_tpg,excepted_endpoints,315
coupar_tpg,exceptions,33
coupar_tpg,hold_slack_ns,0.024761
coupar_tpg,max_delays_ns,16.112
coupar_tpg,period_ns,0.998
coupar_tpg,power_mw,88.2043
coupar_tpg,setup_slack_ns,0.088892
coupar_tpg,synth_cells,4589
coupar_tpg,timed_endpoints,7476
coupar_tpg,wire_length_um,165178
tpg_lane,bench_channels_per_crossing,192
tpg_lane,bench_latency_cycles,15
tpg_lane,cell_area_um2,3466.31
tpg_lane,core_area_um2,5723.29
tpg_lane,die_area_um2,5745.22
tpg_lane,excepted_endpoints,3012
tpg_lane,exceptions,25
tpg_lane,hold_slack_ns,0.007761
tpg_lane,max_delays_ns,6.912
tpg_lane,period_ns,0.998
tpg_lane,power_mw,5.85179
tpg_lane,setup_slack_ns,0.026767
tpg_lane,synth_cells,19821
tpg_lane,timed_endpoints,21480
tpg_lane,wire_length_um,94686
