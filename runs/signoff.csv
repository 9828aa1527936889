name,figure,value
garrya_hsu,bench_latency_clocks,9
garrya_hsu,bench_pixels_per_active_clock,4
garrya_hsu,bench_update_clocks,10799
garrya_hsu,cell_area_um2,528263
garrya_hsu,core_area_um2,5.87035e+06
garrya_hsu,die_area_um2,5.9735e+06
garrya_hsu,excepted_endpoints,1918
garrya_hsu,exceptions,16
garrya_hsu,hold_slack_ns,0.053327
garrya_hsu,max_delays_ns,13.333
garrya_hsu,period_ns,13.333
garrya_hsu,power_mw,74.5767
garrya_hsu,setup_slack_ns,0.330623
garrya_hsu,synth_cells,39450
garrya_hsu,timed_endpoints,40562
garrya_hsu,wire_length_um,2.86885e+06
garrya_hsu_cap_last,bench_latency_clocks,9
garrya_hsu_cap_last,bench_pixels_per_active_clock,4
garrya_hsu_cap_last,bench_update_clocks,10799
garrya_hsu_cap_last,cell_area_um2,529565
garrya_hsu_cap_last,core_area_um2,5.87035e+06
garrya_hsu_cap_last,die_area_um2,5.9735e+06
garrya_hsu_cap_last,excepted_endpoints,1922
garrya_hsu_cap_last,exceptions,16
garrya_hsu_cap_last,hold_slack_ns,0.067712
garrya_hsu_cap_last,max_delays_ns,13.333
garrya_hsu_cap_last,period_ns,13.333
garrya_hsu_cap_last,power_mw,93.137
garrya_hsu_cap_last,setup_slack_ns,0.295364
garrya_hsu_cap_last,synth_cells,39740
garrya_hsu_cap_last,timed_endpoints,42026
garrya_hsu_cap_last,wire_length_um,2.84699e+06
garrya_hsu_narrow,bench_latency_clocks,9
garrya_hsu_narrow,bench_pixels_per_active_clock,4
garrya_hsu_narrow,bench_update_clocks,10799
garrya_hsu_narrow,cell_area_um2,524299
garrya_hsu_narrow,core_area_um2,5.15497e+06
garrya_hsu_narrow,die_area_um2,5.25033e+06
garrya_hsu_narrow,excepted_endpoints,1912
garrya_hsu_narrow,exceptions,16
garrya_hsu_narrow,hold_slack_ns,0.041317
garrya_hsu_narrow,max_delays_ns,13.333
garrya_hsu_narrow,period_ns,13.333
garrya_hsu_narrow,power_mw,75.0608
garrya_hsu_narrow,setup_slack_ns,0.001418
garrya_hsu_narrow,synth_cells,39450
garrya_hsu_narrow,timed_endpoints,40559
garrya_hsu_narrow,wire_length_um,2.67315e+06
garrya_hsu_narrow_cap_last,bench_latency_clocks,9
garrya_hsu_narrow_cap_last,bench_pixels_per_active_clock,4
garrya_hsu_narrow_cap_last,bench_update_clocks,10799
garrya_hsu_narrow_cap_last,cell_area_um2,532917
garrya_hsu_narrow_cap_last,core_area_um2,5.15497e+06
garrya_hsu_narrow_cap_last,die_area_um2,5.25033e+06
garrya_hsu_narrow_cap_last,excepted_endpoints,1916
garrya_hsu_narrow_cap_last,exceptions,16
garrya_hsu_narrow_cap_last,hold_slack_ns,0.062688
garrya_hsu_narrow_cap_last,max_delays_ns,13.333
garrya_hsu_narrow_cap_last,period_ns,13.333
garrya_hsu_narrow_cap_last,power_mw,93.7295
garrya_hsu_narrow_cap_last,setup_slack_ns,0.46424
garrya_hsu_narrow_cap_last,synth_cells,39740
garrya_hsu_narrow_cap_last,timed_endpoints,42023
garrya_hsu_narrow_cap_last,wire_length_um,2.77716e+06
