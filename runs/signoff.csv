name,figure,value
coupar_tpg,bench_channels_per_crossing,192
coupar_tpg,bench_latency_cycles,15
coupar_tpg,cell_area_um2,1335.27
coupar_tpg,core_area_um2,79032.9
coupar_tpg,die_area_um2,79106.5
coupar_tpg,excepted_endpoints,315
coupar_tpg,exceptions,33
coupar_tpg,hold_slack_ns,0.019451
coupar_tpg,max_delays_ns,16.112
coupar_tpg,period_ns,0.998
coupar_tpg,power_mw,87.7324
coupar_tpg,setup_slack_ns,0.072302
coupar_tpg,synth_cells,4589
coupar_tpg,timed_endpoints,7476
coupar_tpg,wire_length_um,165163
tpg_lane,bench_channels_per_crossing,192
tpg_lane,bench_latency_cycles,15
tpg_lane,cell_area_um2,3456.82
tpg_lane,core_area_um2,5745.22
tpg_lane,die_area_um2,5745.22
tpg_lane,excepted_endpoints,3012
tpg_lane,exceptions,25
tpg_lane,hold_slack_ns,0.00746
tpg_lane,max_delays_ns,6.912
tpg_lane,period_ns,0.998
tpg_lane,power_mw,5.80888
tpg_lane,setup_slack_ns,0.038881
tpg_lane,synth_cells,19821
tpg_lane,timed_endpoints,21480
tpg_lane,wire_length_um,95381.5
