name,figure,value
spb_lane,bench_records_per_kcycle,500
spb_lane,cell_area_um2,4878.58
spb_lane,core_area_um2,10075.9
spb_lane,die_area_um2,12055.9
spb_lane,excepted_endpoints,5324
spb_lane,exceptions,10
spb_lane,hold_slack_ns,0.007497
spb_lane,max_delays_ns,1
spb_lane,period_ns,0.714
spb_lane,power_mw,34.3993
spb_lane,setup_slack_ns,0.04639
spb_lane,synth_cells,29420
spb_lane,timed_endpoints,26792
spb_lane,wire_length_um,166310
spb_lane_1_1,bench_records_per_kcycle,500
spb_lane_1_1,cell_area_um2,4881.75
spb_lane_1_1,core_area_um2,10075.9
spb_lane_1_1,die_area_um2,12055.9
spb_lane_1_1,excepted_endpoints,5324
spb_lane_1_1,exceptions,10
spb_lane_1_1,hold_slack_ns,0.007835
spb_lane_1_1,max_delays_ns,1
spb_lane_1_1,period_ns,0.714
spb_lane_1_1,power_mw,22.6254
spb_lane_1_1,setup_slack_ns,0.057233
spb_lane_1_1,synth_cells,27965
spb_lane_1_1,timed_endpoints,26800
spb_lane_1_1,wire_length_um,166795
spb_lane_eco,bench_records_per_kcycle,500
spb_lane_eco,cell_area_um2,5083.64
spb_lane_eco,core_area_um2,10075.9
spb_lane_eco,die_area_um2,12055.9
spb_lane_eco,excepted_endpoints,5324
spb_lane_eco,exceptions,10
spb_lane_eco,hold_slack_ns,0.008043
spb_lane_eco,max_delays_ns,1
spb_lane_eco,period_ns,0.714
spb_lane_eco,power_mw,35.0818
spb_lane_eco,setup_slack_ns,0.045374
spb_lane_eco,synth_cells,29420
spb_lane_eco,timed_endpoints,26792
spb_lane_eco,wire_length_um,168704
spb_top,bench_drain_records_per_kcycle,1000
spb_top,bench_records_per_kcycle,4000
spb_top,cell_area_um2,3875.03
spb_top,core_area_um2,176143
spb_top,die_area_um2,178064
spb_top,excepted_endpoints,8
spb_top,exceptions,6
spb_top,hold_slack_ns,0.008118
spb_top,max_delays_ns,1
spb_top,period_ns,0.714
spb_top,power_mw,284.751
spb_top,setup_slack_ns,0.016832
spb_top,synth_cells,13237
spb_top,timed_endpoints,24670
spb_top,wire_length_um,454950
spb_top_1_1,bench_drain_records_per_kcycle,1000
spb_top_1_1,bench_records_per_kcycle,4000
spb_top_1_1,cell_area_um2,3556.76
spb_top_1_1,core_area_um2,176143
spb_top_1_1,die_area_um2,178064
spb_top_1_1,excepted_endpoints,8
spb_top_1_1,exceptions,6
spb_top_1_1,hold_slack_ns,0.009341
spb_top_1_1,max_delays_ns,1
spb_top_1_1,period_ns,0.714
spb_top_1_1,power_mw,190.302
spb_top_1_1,setup_slack_ns,0.026923
spb_top_1_1,synth_cells,11908
spb_top_1_1,timed_endpoints,21982
spb_top_1_1,wire_length_um,440661
spb_top_eco,bench_drain_records_per_kcycle,1000
spb_top_eco,bench_records_per_kcycle,4000
spb_top_eco,cell_area_um2,3891.61
spb_top_eco,core_area_um2,176143
spb_top_eco,die_area_um2,178064
spb_top_eco,excepted_endpoints,8
spb_top_eco,exceptions,6
spb_top_eco,hold_slack_ns,0.008514
spb_top_eco,max_delays_ns,1
spb_top_eco,period_ns,0.714
spb_top_eco,power_mw,290.634
spb_top_eco,setup_slack_ns,0.020268
spb_top_eco,synth_cells,13237
spb_top_eco,timed_endpoints,24670
spb_top_eco,wire_length_um,455273
