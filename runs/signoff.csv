name,figure,value
coupar_tpg,bench_channels_per_crossing,192
coupar_tpg,bench_latency_cycles,15
coupar_tpg,cell_area_um2,1264.48
coupar_tpg,core_area_um2,67269.1
coupar_tpg,die_area_um2,67535.5
coupar_tpg,excepted_endpoints,315
coupar_tpg,exceptions,33
coupar_tpg,hold_slack_ns,0.029373
coupar_tpg,max_delays_ns,16.112
coupar_tpg,period_ns,0.998
coupar_tpg,power_mw,74.5514
coupar_tpg,setup_slack_ns,0.105028
coupar_tpg,synth_cells,3781
coupar_tpg,timed_endpoints,7498
coupar_tpg,wire_length_um,152673
coupar_tpg_eco,bench_channels_per_crossing,192
coupar_tpg_eco,bench_latency_cycles,15
coupar_tpg_eco,cell_area_um2,1264.48
coupar_tpg_eco,core_area_um2,67269.1
coupar_tpg_eco,die_area_um2,67535.5
coupar_tpg_eco,excepted_endpoints,315
coupar_tpg_eco,exceptions,33
coupar_tpg_eco,hold_slack_ns,0.029373
coupar_tpg_eco,max_delays_ns,16.112
coupar_tpg_eco,period_ns,0.998
coupar_tpg_eco,power_mw,74.5775
coupar_tpg_eco,setup_slack_ns,0.105028
coupar_tpg_eco,synth_cells,3903
coupar_tpg_eco,timed_endpoints,7498
coupar_tpg_eco,wire_length_um,152673
tpg_lane,bench_channels_per_crossing,192
tpg_lane,bench_latency_cycles,15
tpg_lane,cell_area_um2,3006.95
tpg_lane,core_area_um2,4620.11
tpg_lane,die_area_um2,4639.94
tpg_lane,excepted_endpoints,3044
tpg_lane,exceptions,25
tpg_lane,hold_slack_ns,0.008812
tpg_lane,max_delays_ns,6.912
tpg_lane,period_ns,0.998
tpg_lane,power_mw,4.08299
tpg_lane,setup_slack_ns,0.067032
tpg_lane,synth_cells,11078
tpg_lane,timed_endpoints,21678
tpg_lane,wire_length_um,77273.6
tpg_lane_eco,bench_channels_per_crossing,192
tpg_lane_eco,bench_latency_cycles,15
tpg_lane_eco,cell_area_um2,3006.95
tpg_lane_eco,core_area_um2,4620.11
tpg_lane_eco,die_area_um2,4639.94
tpg_lane_eco,excepted_endpoints,3044
tpg_lane_eco,exceptions,25
tpg_lane_eco,hold_slack_ns,0.008812
tpg_lane_eco,max_delays_ns,6.912
tpg_lane_eco,period_ns,0.998
tpg_lane_eco,power_mw,4.08626
tpg_lane_eco,setup_slack_ns,0.067032
tpg_lane_eco,synth_cells,11051
tpg_lane_eco,timed_endpoints,21678
tpg_lane_eco,wire_length_um,77362.1
