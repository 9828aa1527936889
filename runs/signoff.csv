name,figure,value
garrya_hsu,bench_latency_clocks,9
garrya_hsu,bench_pixels_per_active_clock,4
garrya_hsu,bench_update_clocks,10799
garrya_hsu,cell_area_um2,519929
garrya_hsu,core_area_um2,5.87035e+06
garrya_hsu,die_area_um2,5.9735e+06
garrya_hsu,excepted_endpoints,1922
garrya_hsu,exceptions,16
garrya_hsu,hold_slack_ns,0.089236
garrya_hsu,max_delays_ns,13.333
garrya_hsu,period_ns,13.333
garrya_hsu,power_mw,92.4659
garrya_hsu,setup_slack_ns,0.313822
garrya_hsu,synth_cells,39765
garrya_hsu,timed_endpoints,42022
garrya_hsu,wire_length_um,2.84395e+06
garrya_hsu_narrow,bench_latency_clocks,9
garrya_hsu_narrow,bench_pixels_per_active_clock,4
garrya_hsu_narrow,bench_update_clocks,10799
garrya_hsu_narrow,cell_area_um2,525365
garrya_hsu_narrow,core_area_um2,5.15497e+06
garrya_hsu_narrow,die_area_um2,5.25033e+06
garrya_hsu_narrow,excepted_endpoints,1920
garrya_hsu_narrow,exceptions,16
garrya_hsu_narrow,hold_slack_ns,0.020925
garrya_hsu_narrow,max_delays_ns,13.333
garrya_hsu_narrow,period_ns,13.333
garrya_hsu_narrow,power_mw,94.0476
garrya_hsu_narrow,setup_slack_ns,0.330138
garrya_hsu_narrow,synth_cells,39765
garrya_hsu_narrow,timed_endpoints,42021
garrya_hsu_narrow,wire_length_um,2.85867e+06
