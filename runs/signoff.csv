name,figure,value
spb_lane,bench_records_per_kcycle,500
spb_lane,cell_area_um2,5140.53
spb_lane,core_area_um2,10075.9
spb_lane,die_area_um2,12055.9
spb_lane,excepted_endpoints,5324
spb_lane,exceptions,10
spb_lane,hold_slack_ns,0.009388
spb_lane,max_delays_ns,1
spb_lane,period_ns,0.714
spb_lane,power_mw,34.6557
spb_lane,setup_slack_ns,0.044811
spb_lane,synth_cells,29177
spb_lane,timed_endpoints,26792
spb_lane,wire_length_um,156930
