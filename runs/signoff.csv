name,figure,value
zfp_lane,bench_sounding_cycles,7433
zfp_lane,cell_area_um2,10468
zfp_lane,core_area_um2,22394.2
zfp_lane,die_area_um2,22550
zfp_lane,excepted_endpoints,0
zfp_lane,exceptions,1
zfp_lane,hold_slack_ns,-0.026453
zfp_lane,period_ns,1.176
zfp_lane,power_mw,58.1425
zfp_lane,setup_slack_ns,0.007038
zfp_lane,synth_cells,65276
zfp_lane,timed_endpoints,40066
zfp_lane,wire_length_um,976330
zfp_lane_eco,bench_sounding_cycles,7433
zfp_lane_eco,cell_area_um2,10473.8
zfp_lane_eco,core_area_um2,22394.2
zfp_lane_eco,die_area_um2,22550
zfp_lane_eco,excepted_endpoints,0
zfp_lane_eco,exceptions,1
zfp_lane_eco,hold_slack_ns,-0.024888
zfp_lane_eco,period_ns,1.176
zfp_lane_eco,power_mw,58.1554
zfp_lane_eco,setup_slack_ns,-0.085639
zfp_lane_eco,synth_cells,65584
zfp_lane_eco,timed_endpoints,40076
zfp_lane_eco,wire_length_um,979972
zfp_top,bench_sounding_cycles,7433
zfp_top,cell_area_um2,2769.68
zfp_top,core_area_um2,138920
zfp_top,die_area_um2,142657
zfp_top,excepted_endpoints,688
zfp_top,exceptions,18
zfp_top,hold_slack_ns,-0.001244
zfp_top,max_delays_ns,12.176
zfp_top,period_ns,1.176
zfp_top,power_mw,287.296
zfp_top,setup_slack_ns,0.105384
zfp_top,synth_cells,11869
zfp_top,timed_endpoints,21673
zfp_top,wire_length_um,214241
zfp_top_eco,bench_sounding_cycles,7433
zfp_top_eco,cell_area_um2,2769.68
zfp_top_eco,core_area_um2,138920
zfp_top_eco,die_area_um2,142657
zfp_top_eco,excepted_endpoints,688
zfp_top_eco,exceptions,18
zfp_top_eco,hold_slack_ns,-0.001244
zfp_top_eco,max_delays_ns,12.176
zfp_top_eco,period_ns,1.176
zfp_top_eco,power_mw,287.346
zfp_top_eco,setup_slack_ns,0.105384
zfp_top_eco,synth_cells,11869
zfp_top_eco,timed_endpoints,21681
zfp_top_eco,wire_length_um,214241
