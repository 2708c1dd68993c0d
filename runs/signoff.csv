name,figure,value
ovf_cam,bench_fused_mpixel_per_s,102.407
ovf_cam,bench_latency_max_cycles,332
ovf_cam,cell_area_um2,423156
ovf_cam,core_area_um2,1.94445e+06
ovf_cam,die_area_um2,2.05153e+06
ovf_cam,excepted_endpoints,14188
ovf_cam,exceptions,12
ovf_cam,hold_slack_ns,0.108889
ovf_cam,max_delays_ns,48.68
ovf_cam,period_ns,8.68
ovf_cam,power_mw,31.3091
ovf_cam,setup_slack_ns,0.781442
ovf_cam,synth_cells,19901
ovf_cam,timed_endpoints,43778
ovf_cam,wire_length_um,1.24226e+06
ovf_top,bench_fused_mpixel_per_s,102.407
ovf_top,bench_latency_max_cycles,332
ovf_top,cell_area_um2,414150
ovf_top,core_area_um2,9.55425e+06
ovf_top,die_area_um2,9.79881e+06
ovf_top,excepted_endpoints,13516
ovf_top,exceptions,18
ovf_top,hold_slack_ns,0.070616
ovf_top,max_delays_ns,48.68
ovf_top,period_ns,8.68
ovf_top,power_mw,156.757
ovf_top,setup_slack_ns,0.418362
ovf_top,synth_cells,21293
ovf_top,timed_endpoints,41158
ovf_top,wire_length_um,1.84151e+06
ovf_top_eco,bench_fused_mpixel_per_s,102.407
ovf_top_eco,bench_latency_max_cycles,332
ovf_top_eco,cell_area_um2,417597
ovf_top_eco,core_area_um2,9.55425e+06
ovf_top_eco,die_area_um2,9.79881e+06
ovf_top_eco,excepted_endpoints,13740
ovf_top_eco,exceptions,18
ovf_top_eco,hold_slack_ns,0.107671
ovf_top_eco,max_delays_ns,48.68
ovf_top_eco,period_ns,8.68
ovf_top_eco,power_mw,158.284
ovf_top_eco,setup_slack_ns,0.285854
ovf_top_eco,synth_cells,21080
ovf_top_eco,timed_endpoints,41334
ovf_top_eco,wire_length_um,1.83156e+06
