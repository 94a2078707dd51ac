name,figure,value
dpd_lane,bench_lane_latency_cycles,23
dpd_lane,cell_area_um2,496342
dpd_lane,core_area_um2,1.42507e+06
dpd_lane,die_area_um2,1.4766e+06
dpd_lane,excepted_endpoints,86
dpd_lane,exceptions,11
dpd_lane,hold_slack_ns,0.038378
dpd_lane,max_delays_ns,7.4
dpd_lane,period_ns,7.407
dpd_lane,power_mw,67.5716
dpd_lane,setup_slack_ns,0.048964
dpd_lane,synth_cells,37362
dpd_lane,timed_endpoints,16644
dpd_lane,wire_length_um,2.08834e+06
dpd_top,bench_fit_cycles,231
dpd_top,cell_area_um2,1.73953e+06
dpd_top,core_area_um2,1.00096e+07
dpd_top,die_area_um2,1.01575e+07
dpd_top,excepted_endpoints,278
dpd_top,exceptions,21
dpd_top,hold_slack_ns,0.022472
dpd_top,max_delays_ns,7.4
dpd_top,period_ns,7.407
dpd_top,power_mw,374.428
dpd_top,setup_slack_ns,0.048827
dpd_top,synth_cells,167057
dpd_top,timed_endpoints,68528
dpd_top,wire_length_um,8.29187e+06
