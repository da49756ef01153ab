name,figure,value
rtp_top,bench_completion_rate,0.9988
rtp_top,bench_grant_latency_cycles,7
rtp_top,bench_grant_rate,0.9988
rtp_top,bench_grant_rate_one_port,0.9987
rtp_top,bench_slowhost_256_2000_bound,0.2552
rtp_top,bench_slowhost_256_2000_rate,0.2552
rtp_top,bench_slowhost_4k_200_bound,0.1553
rtp_top,bench_slowhost_4k_200_rate,0.1553
rtp_top,bench_slowhost_4k_24_bound,1
rtp_top,bench_slowhost_4k_24_rate,0.9972
rtp_top,bench_slowhost_4k_32_bound,0.8421
rtp_top,bench_slowhost_4k_32_rate,0.8421
rtp_top,bench_slowhost_4k_64_bound,0.4571
rtp_top,bench_slowhost_4k_64_rate,0.4571
rtp_top,bench_slowhost_mix_64_bound,7.529
rtp_top,bench_slowhost_mix_64_credit_rate,7.504
rtp_top,bench_slowhost_mix_64_large_wait,142
rtp_top,cell_area_um2,12970.8
rtp_top,core_area_um2,28353
rtp_top,die_area_um2,29919.5
rtp_top,excepted_endpoints,92
rtp_top,exceptions,12
rtp_top,hold_slack_ns,0.012096
rtp_top,max_delays_ns,1
rtp_top,period_ns,1
rtp_top,power_mw,114.771
rtp_top,setup_slack_ns,0.032723
rtp_top,synth_cells,62930
rtp_top,timed_endpoints,77912
rtp_top,wire_length_um,653955
rtp_top_eco1,bench_completion_rate,0.9988
rtp_top_eco1,bench_grant_latency_cycles,7
rtp_top_eco1,bench_grant_rate,0.9988
rtp_top_eco1,bench_grant_rate_one_port,0.9987
rtp_top_eco1,bench_slowhost_256_2000_bound,0.2228
rtp_top_eco1,bench_slowhost_256_2000_rate,0.2228
rtp_top_eco1,bench_slowhost_256_2000_shared_free_min,260
rtp_top_eco1,bench_slowhost_4k_200_bound,0.1311
rtp_top_eco1,bench_slowhost_4k_200_rate,0.1311
rtp_top_eco1,bench_slowhost_4k_200_shared_free_min,320
rtp_top_eco1,bench_slowhost_4k_24_bound,0.9
rtp_top_eco1,bench_slowhost_4k_24_rate,0.8974
rtp_top_eco1,bench_slowhost_4k_24_shared_free_min,320
rtp_top_eco1,bench_slowhost_4k_32_bound,0.7105
rtp_top_eco1,bench_slowhost_4k_32_rate,0.7105
rtp_top_eco1,bench_slowhost_4k_32_shared_free_min,320
rtp_top_eco1,bench_slowhost_4k_64_bound,0.3857
rtp_top_eco1,bench_slowhost_4k_64_rate,0.3857
rtp_top_eco1,bench_slowhost_4k_64_shared_free_min,320
rtp_top_eco1,bench_slowhost_mix_64_bound,7.529
rtp_top_eco1,bench_slowhost_mix_64_credit_rate,7.504
rtp_top_eco1,bench_slowhost_mix_64_large_wait,142
rtp_top_eco1,bench_slowhost_mix_64_shared_free_min,1408
rtp_top_eco1,cell_area_um2,12980.1
rtp_top_eco1,core_area_um2,28353
rtp_top_eco1,die_area_um2,29919.5
rtp_top_eco1,eco_cells,200
rtp_top_eco1,excepted_endpoints,92
rtp_top_eco1,exceptions,12
rtp_top_eco1,hold_slack_ns,0.012228
rtp_top_eco1,max_delays_ns,1
rtp_top_eco1,period_ns,1
rtp_top_eco1,power_mw,114.773
rtp_top_eco1,setup_slack_ns,0.030501
rtp_top_eco1,synth_cells,63216
rtp_top_eco1,timed_endpoints,77912
rtp_top_eco1,wire_length_um,655010
rtp_top_eco2,bench_completion_rate,0.9988
rtp_top_eco2,bench_grant_latency_cycles,7
rtp_top_eco2,bench_grant_rate,0.9988
rtp_top_eco2,bench_grant_rate_one_port,0.9987
rtp_top_eco2,bench_slowhost_256_2000_bound,0.2228
rtp_top_eco2,bench_slowhost_256_2000_rate,0.2228
rtp_top_eco2,bench_slowhost_256_2000_shared_free_min,260
rtp_top_eco2,bench_slowhost_4k_200_bound,0.1311
rtp_top_eco2,bench_slowhost_4k_200_rate,0.1311
rtp_top_eco2,bench_slowhost_4k_200_shared_free_min,320
rtp_top_eco2,bench_slowhost_4k_24_bound,0.9
rtp_top_eco2,bench_slowhost_4k_24_rate,0.8974
rtp_top_eco2,bench_slowhost_4k_24_shared_free_min,320
rtp_top_eco2,bench_slowhost_4k_32_bound,0.7105
rtp_top_eco2,bench_slowhost_4k_32_rate,0.7105
rtp_top_eco2,bench_slowhost_4k_32_shared_free_min,320
rtp_top_eco2,bench_slowhost_4k_64_bound,0.3857
rtp_top_eco2,bench_slowhost_4k_64_rate,0.3857
rtp_top_eco2,bench_slowhost_4k_64_shared_free_min,320
rtp_top_eco2,bench_slowhost_mix_64_bound,7.529
rtp_top_eco2,bench_slowhost_mix_64_credit_rate,7.504
rtp_top_eco2,bench_slowhost_mix_64_large_wait,142
rtp_top_eco2,bench_slowhost_mix_64_shared_free_min,1408
rtp_top_eco2,cell_area_um2,12998.4
rtp_top_eco2,core_area_um2,28353
rtp_top_eco2,die_area_um2,29919.5
rtp_top_eco2,eco_cells,146
rtp_top_eco2,excepted_endpoints,92
rtp_top_eco2,exceptions,12
rtp_top_eco2,hold_slack_ns,0.008892
rtp_top_eco2,max_delays_ns,1
rtp_top_eco2,period_ns,1
rtp_top_eco2,power_mw,114.773
rtp_top_eco2,setup_slack_ns,0.030269
rtp_top_eco2,synth_cells,63914
rtp_top_eco2,timed_endpoints,77912
rtp_top_eco2,wire_length_um,655486
