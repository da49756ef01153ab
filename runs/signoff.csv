name,figure,value
rtp_top,bench_completion_rate,0.9988
rtp_top,bench_grant_latency_cycles,7
rtp_top,bench_grant_rate,0.9988
rtp_top,bench_grant_rate_one_port,0.9987
rtp_top,cell_area_um2,12461.6
rtp_top,core_area_um2,28353
rtp_top,die_area_um2,29919.5
rtp_top,excepted_endpoints,92
rtp_top,exceptions,12
rtp_top,hold_slack_ns,0.011206
rtp_top,max_delays_ns,1
rtp_top,period_ns,1
rtp_top,power_mw,112.318
rtp_top,setup_slack_ns,0.033783
rtp_top,synth_cells,60066
rtp_top,timed_endpoints,75688
rtp_top,wire_length_um,568478
