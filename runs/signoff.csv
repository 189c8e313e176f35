name,figure,value
tpg_lane,bench_channels_per_crossing,192
tpg_lane,bench_latency_cycles,15
tpg_lane,cell_area_um2,3464.86
tpg_lane,core_area_um2,5745.22
tpg_lane,die_area_um2,5745.22
tpg_lane,excepted_endpoints,3012
tpg_lane,exceptions,25
tpg_lane,hold_slack_ns,0.007694
tpg_lane,max_delays_ns,6.912
tpg_lane,period_ns,0.998
tpg_lane,power_mw,5.81646
tpg_lane,setup_slack_ns,0.059847
tpg_lane,synth_cells,19821
tpg_lane,timed_endpoints,21480
tpg_lane,wire_length_um,95745.1
