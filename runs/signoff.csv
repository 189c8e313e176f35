name,figure,value
coupar_tpg,bench_channels_per_crossing,192
coupar_tpg,bench_latency_cycles,15
coupar_tpg,cell_area_um2,960.939
coupar_tpg,core_area_um2,67269.1
coupar_tpg,die_area_um2,67535.5
coupar_tpg,excepted_endpoints,316
coupar_tpg,exceptions,34
coupar_tpg,hold_slack_ns,0.008408
coupar_tpg,max_delays_ns,16.112
coupar_tpg,period_ns,0.998
coupar_tpg,power_mw,73.5065
coupar_tpg,setup_slack_ns,0.169214
coupar_tpg,synth_cells,3838
coupar_tpg,timed_endpoints,7517
coupar_tpg,wire_length_um,149248
coupar_tpg_fastgrade,bench_channels_per_crossing,192
coupar_tpg_fastgrade,bench_latency_cycles,15
coupar_tpg_fastgrade,cell_area_um2,960.939
coupar_tpg_fastgrade,core_area_um2,67269.1
coupar_tpg_fastgrade,die_area_um2,67535.5
coupar_tpg_fastgrade,excepted_endpoints,316
coupar_tpg_fastgrade,exceptions,34
coupar_tpg_fastgrade,hold_slack_ns,0.008408
coupar_tpg_fastgrade,max_delays_ns,15.555
coupar_tpg_fastgrade,period_ns,0.907
coupar_tpg_fastgrade,power_mw,79.1576
coupar_tpg_fastgrade,setup_slack_ns,0.078214
coupar_tpg_fastgrade,synth_cells,3838
coupar_tpg_fastgrade,timed_endpoints,7517
coupar_tpg_fastgrade,wire_length_um,149248
tpg_lane,bench_channels_per_crossing,192
tpg_lane,bench_latency_cycles,15
tpg_lane,cell_area_um2,2892.22
tpg_lane,core_area_um2,4620.11
tpg_lane,die_area_um2,4639.94
tpg_lane,excepted_endpoints,3044
tpg_lane,exceptions,25
tpg_lane,hold_slack_ns,0.009161
tpg_lane,max_delays_ns,6.912
tpg_lane,period_ns,0.998
tpg_lane,power_mw,3.98096
tpg_lane,setup_slack_ns,0.138654
tpg_lane,synth_cells,11062
tpg_lane,timed_endpoints,21682
tpg_lane,wire_length_um,96110.9
tpg_lane_fastgrade,bench_channels_per_crossing,192
tpg_lane_fastgrade,bench_latency_cycles,15
tpg_lane_fastgrade,cell_area_um2,2892.22
tpg_lane_fastgrade,core_area_um2,4620.11
tpg_lane_fastgrade,die_area_um2,4639.94
tpg_lane_fastgrade,excepted_endpoints,3044
tpg_lane_fastgrade,exceptions,25
tpg_lane_fastgrade,hold_slack_ns,0.009161
tpg_lane_fastgrade,max_delays_ns,6.355
tpg_lane_fastgrade,period_ns,0.907
tpg_lane_fastgrade,power_mw,4.37873
tpg_lane_fastgrade,setup_slack_ns,0.023038
tpg_lane_fastgrade,synth_cells,11062
tpg_lane_fastgrade,timed_endpoints,21682
tpg_lane_fastgrade,wire_length_um,96110.9
