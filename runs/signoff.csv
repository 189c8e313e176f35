name,figure,value
coupar_tpg,bench_channels_per_crossing,192
coupar_tpg,bench_latency_cycles,15
coupar_tpg,cell_area_um2,1211.15
coupar_tpg,core_area_um2,66430
coupar_tpg,die_area_um2,66627.1
coupar_tpg,excepted_endpoints,315
coupar_tpg,exceptions,33
coupar_tpg,hold_slack_ns,0.018729
coupar_tpg,max_delays_ns,16.112
coupar_tpg,period_ns,0.998
coupar_tpg,power_mw,72.7693
coupar_tpg,setup_slack_ns,0.116412
coupar_tpg,synth_cells,3760
coupar_tpg,timed_endpoints,7498
coupar_tpg,wire_length_um,153966
tpg_lane,bench_channels_per_crossing,192
tpg_lane,bench_latency_cycles,15
tpg_lane,cell_area_um2,2943.64
tpg_lane,core_area_um2,4540.8
tpg_lane,die_area_um2,4560.62
tpg_lane,excepted_endpoints,3044
tpg_lane,exceptions,25
tpg_lane,hold_slack_ns,0.007851
tpg_lane,max_delays_ns,6.912
tpg_lane,period_ns,0.998
tpg_lane,power_mw,3.84574
tpg_lane,setup_slack_ns,0.061481
tpg_lane,synth_cells,11078
tpg_lane,timed_endpoints,21678
tpg_lane,wire_length_um,77191.8
