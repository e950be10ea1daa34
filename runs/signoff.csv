name,figure,value
dscd_top,bench_burst_room_waits,328
dscd_top,bench_bursts,2
dscd_top,bench_clocks_per_line,427
dscd_top,bench_credit_wait_max_ns,953.6
dscd_top,bench_cycles,20480
dscd_top,bench_pixel_rate_gps,5.102
dscd_top,bench_px0_group_rate,0.9988
dscd_top,bench_px0_narrow_line_extra,3
dscd_top,bench_px0_short_line_extra,6
dscd_top,bench_px0_wait_cycles,722
dscd_top,bench_px1_group_rate_px0_held,1
dscd_top,bench_px1_narrow_line_extra,3
dscd_top,bench_px1_short_line_extra,6
dscd_top,bench_px1_wait_cycles,8
dscd_top,bench_sof_after_last_beat_link_cycles,9
dscd_top,cell_area_um2,1006.66
dscd_top,core_area_um2,56583.2
dscd_top,die_area_um2,57072
dscd_top,excepted_endpoints,1710
dscd_top,exceptions,8
dscd_top,hold_slack_ns,0.001638
dscd_top,max_delays_ns,11.176
dscd_top,period_ns,1.176
dscd_top,setup_slack_ns,0.121186
dscd_top,synth_cells,3562
dscd_top,timed_endpoints,7502
dscd_top,wire_length_um,43357.8
