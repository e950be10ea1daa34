name,figure,value
dscd_slice,bench_burst_room_waits,338
dscd_slice,bench_bursts,2
dscd_slice,bench_clocks_per_line,427
dscd_slice,bench_credit_wait_max_ns,1016
dscd_slice,bench_cycles,20480
dscd_slice,bench_pixel_rate_gps,5.102
dscd_slice,bench_px0_group_rate,1
dscd_slice,bench_px0_narrow_line_extra,3
dscd_slice,bench_px0_short_line_extra,6
dscd_slice,bench_px0_wait_cycles,2518
dscd_slice,bench_px1_group_rate_px0_held,1
dscd_slice,bench_px1_narrow_line_extra,3
dscd_slice,bench_px1_short_line_extra,6
dscd_slice,bench_px1_wait_cycles,270
dscd_slice,bench_sof_after_last_beat_link_cycles,3
dscd_slice,cell_area_um2,10448
dscd_slice,core_area_um2,27998.3
dscd_slice,die_area_um2,28398.8
dscd_slice,excepted_endpoints,0
dscd_slice,exceptions,2
dscd_slice,hold_slack_ns,0.004004
dscd_slice,period_ns,1.176
dscd_slice,power_mw,64.3723
dscd_slice,setup_slack_ns,0.038469
dscd_slice,synth_cells,78868
dscd_slice,timed_endpoints,26772
dscd_slice,wire_length_um,687872
dscd_slice_b,bench_burst_room_waits,328
dscd_slice_b,bench_bursts,2
dscd_slice_b,bench_clocks_per_line,427
dscd_slice_b,bench_credit_wait_max_ns,926.4
dscd_slice_b,bench_cycles,20480
dscd_slice_b,bench_pixel_rate_gps,5.102
dscd_slice_b,bench_px0_group_rate,0.9988
dscd_slice_b,bench_px0_narrow_line_extra,3
dscd_slice_b,bench_px0_short_line_extra,6
dscd_slice_b,bench_px0_wait_cycles,850
dscd_slice_b,bench_px1_group_rate_px0_held,1
dscd_slice_b,bench_px1_narrow_line_extra,3
dscd_slice_b,bench_px1_short_line_extra,6
dscd_slice_b,bench_px1_wait_cycles,6
dscd_slice_b,bench_sof_after_last_beat_link_cycles,1
dscd_slice_b,cell_area_um2,9766.06
dscd_slice_b,core_area_um2,25325.8
dscd_slice_b,die_area_um2,25712.8
dscd_slice_b,excepted_endpoints,0
dscd_slice_b,exceptions,2
dscd_slice_b,hold_slack_ns,0.006021
dscd_slice_b,period_ns,1.176
dscd_slice_b,power_mw,64.1838
dscd_slice_b,setup_slack_ns,0.01563
dscd_slice_b,synth_cells,73791
dscd_slice_b,timed_endpoints,25578
dscd_slice_b,wire_length_um,640461
dscd_top,bench_burst_room_waits,328
dscd_top,bench_bursts,2
dscd_top,bench_clocks_per_line,427
dscd_top,bench_credit_wait_max_ns,926.4
dscd_top,bench_cycles,20480
dscd_top,bench_pixel_rate_gps,5.102
dscd_top,bench_px0_group_rate,0.9988
dscd_top,bench_px0_narrow_line_extra,3
dscd_top,bench_px0_short_line_extra,6
dscd_top,bench_px0_wait_cycles,850
dscd_top,bench_px1_group_rate_px0_held,1
dscd_top,bench_px1_narrow_line_extra,3
dscd_top,bench_px1_short_line_extra,6
dscd_top,bench_px1_wait_cycles,6
dscd_top,bench_sof_after_last_beat_link_cycles,1
dscd_top,cell_area_um2,1003.03
dscd_top,core_area_um2,56583.2
dscd_top,die_area_um2,57072
dscd_top,excepted_endpoints,1710
dscd_top,exceptions,8
dscd_top,hold_slack_ns,0.00166
dscd_top,max_delays_ns,11.176
dscd_top,period_ns,1.176
dscd_top,power_mw,130.576
dscd_top,setup_slack_ns,0.133836
dscd_top,synth_cells,3562
dscd_top,timed_endpoints,7502
dscd_top,wire_length_um,45443.8
dscd_top_b,bench_burst_room_waits,328
dscd_top_b,bench_bursts,2
dscd_top_b,bench_clocks_per_line,427
dscd_top_b,bench_credit_wait_max_ns,926.4
dscd_top_b,bench_cycles,20480
dscd_top_b,bench_pixel_rate_gps,5.102
dscd_top_b,bench_px0_group_rate,0.9988
dscd_top_b,bench_px0_narrow_line_extra,3
dscd_top_b,bench_px0_short_line_extra,6
dscd_top_b,bench_px0_wait_cycles,850
dscd_top_b,bench_px1_group_rate_px0_held,1
dscd_top_b,bench_px1_narrow_line_extra,3
dscd_top_b,bench_px1_short_line_extra,6
dscd_top_b,bench_px1_wait_cycles,6
dscd_top_b,bench_sof_after_last_beat_link_cycles,1
dscd_top_b,cell_area_um2,1021.55
dscd_top_b,core_area_um2,53733.7
dscd_top_b,die_area_um2,54214.3
dscd_top_b,excepted_endpoints,1710
dscd_top_b,exceptions,8
dscd_top_b,hold_slack_ns,0.004317
dscd_top_b,max_delays_ns,11.176
dscd_top_b,period_ns,1.176
dscd_top_b,power_mw,129.975
dscd_top_b,setup_slack_ns,0.130953
dscd_top_b,synth_cells,3562
dscd_top_b,timed_endpoints,7502
dscd_top_b,wire_length_um,45892.6
