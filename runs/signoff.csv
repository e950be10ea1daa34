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
dscd_slice,cell_area_um2,10443.5
dscd_slice,core_area_um2,27998.3
dscd_slice,die_area_um2,28398.8
dscd_slice,excepted_endpoints,0
dscd_slice,exceptions,2
dscd_slice,hold_slack_ns,0.002914
dscd_slice,period_ns,1.176
dscd_slice,power_mw,64.3226
dscd_slice,setup_slack_ns,0.021593
dscd_slice,synth_cells,78868
dscd_slice,timed_endpoints,26772
dscd_slice,wire_length_um,684463
dscd_slice_b,bench_burst_room_waits,338
dscd_slice_b,bench_bursts,2
dscd_slice_b,bench_clocks_per_line,427
dscd_slice_b,bench_credit_wait_max_ns,1016
dscd_slice_b,bench_cycles,20480
dscd_slice_b,bench_pixel_rate_gps,5.102
dscd_slice_b,bench_px0_group_rate,1
dscd_slice_b,bench_px0_narrow_line_extra,3
dscd_slice_b,bench_px0_short_line_extra,6
dscd_slice_b,bench_px0_wait_cycles,2518
dscd_slice_b,bench_px1_group_rate_px0_held,1
dscd_slice_b,bench_px1_narrow_line_extra,3
dscd_slice_b,bench_px1_short_line_extra,6
dscd_slice_b,bench_px1_wait_cycles,270
dscd_slice_b,bench_sof_after_last_beat_link_cycles,3
dscd_slice_b,cell_area_um2,10482.4
dscd_slice_b,core_area_um2,26570.6
dscd_slice_b,die_area_um2,26966.9
dscd_slice_b,excepted_endpoints,0
dscd_slice_b,exceptions,2
dscd_slice_b,hold_slack_ns,0.004366
dscd_slice_b,period_ns,1.176
dscd_slice_b,power_mw,64.4845
dscd_slice_b,setup_slack_ns,0.015671
dscd_slice_b,synth_cells,78868
dscd_slice_b,timed_endpoints,26738
dscd_slice_b,wire_length_um,696608
dscd_top,bench_burst_room_waits,338
dscd_top,bench_bursts,2
dscd_top,bench_clocks_per_line,427
dscd_top,bench_credit_wait_max_ns,1016
dscd_top,bench_cycles,20480
dscd_top,bench_pixel_rate_gps,5.102
dscd_top,bench_px0_group_rate,1
dscd_top,bench_px0_narrow_line_extra,3
dscd_top,bench_px0_short_line_extra,6
dscd_top,bench_px0_wait_cycles,2518
dscd_top,bench_px1_group_rate_px0_held,1
dscd_top,bench_px1_narrow_line_extra,3
dscd_top,bench_px1_short_line_extra,6
dscd_top,bench_px1_wait_cycles,270
dscd_top,bench_sof_after_last_beat_link_cycles,3
dscd_top,cell_area_um2,1012.41
dscd_top,core_area_um2,59378.6
dscd_top,die_area_um2,59879.5
dscd_top,excepted_endpoints,1752
dscd_top,exceptions,8
dscd_top,hold_slack_ns,-0.001236
dscd_top,max_delays_ns,11.176
dscd_top,period_ns,1.176
dscd_top,power_mw,130.224
dscd_top,setup_slack_ns,0.099941
dscd_top,synth_cells,3562
dscd_top,timed_endpoints,7506
dscd_top,wire_length_um,46488.6
dscd_top_b,bench_burst_room_waits,338
dscd_top_b,bench_bursts,2
dscd_top_b,bench_clocks_per_line,427
dscd_top_b,bench_credit_wait_max_ns,1016
dscd_top_b,bench_cycles,20480
dscd_top_b,bench_pixel_rate_gps,5.102
dscd_top_b,bench_px0_group_rate,1
dscd_top_b,bench_px0_narrow_line_extra,3
dscd_top_b,bench_px0_short_line_extra,6
dscd_top_b,bench_px0_wait_cycles,2518
dscd_top_b,bench_px1_group_rate_px0_held,1
dscd_top_b,bench_px1_narrow_line_extra,3
dscd_top_b,bench_px1_short_line_extra,6
dscd_top_b,bench_px1_wait_cycles,270
dscd_top_b,bench_sof_after_last_beat_link_cycles,3
dscd_top_b,cell_area_um2,1022.39
dscd_top_b,core_area_um2,56372.1
dscd_top_b,die_area_um2,56864.6
dscd_top_b,excepted_endpoints,1752
dscd_top_b,exceptions,8
dscd_top_b,hold_slack_ns,0.003557
dscd_top_b,max_delays_ns,11.176
dscd_top_b,period_ns,1.176
dscd_top_b,power_mw,1.56697
dscd_top_b,setup_slack_ns,0.092271
dscd_top_b,synth_cells,3562
dscd_top_b,timed_endpoints,7506
dscd_top_b,wire_length_um,45427
