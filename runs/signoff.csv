name,figure,value
sanok_rcu,bench_cycles,5785
sanok_rcu,bench_request_rate_pct,100
sanok_rcu,bench_response_rate_pct,100
sanok_rcu,bench_return_latency_ps,8023
sanok_rcu,bench_return_rate_pct,100
sanok_rcu,cell_area_um2,8815.61
sanok_rcu,core_area_um2,19717.3
sanok_rcu,die_area_um2,20340.9
sanok_rcu,die_aspect,1.48822
sanok_rcu,excepted_endpoints,1717
sanok_rcu,exceptions,23
sanok_rcu,hold_slack_ns,0.007036
sanok_rcu,max_delays_ns,14.8889
sanok_rcu,period_ns,0.888889
sanok_rcu,power_mw,98.0352
sanok_rcu,setup_slack_ns,0.01243
sanok_rcu,synth_cells,54341
sanok_rcu,timed_endpoints,44958
sanok_rcu,wire_length_um,428728
sanok_rcu_eco,bench_cycles,5785
sanok_rcu_eco,bench_request_rate_pct,100
sanok_rcu_eco,bench_response_rate_pct,100
sanok_rcu_eco,bench_return_latency_ps,8023
sanok_rcu_eco,bench_return_rate_pct,100
sanok_rcu_eco,cell_area_um2,8818.06
sanok_rcu_eco,core_area_um2,19717.3
sanok_rcu_eco,die_area_um2,20340.9
sanok_rcu_eco,die_aspect,1.48822
sanok_rcu_eco,excepted_endpoints,1720
sanok_rcu_eco,exceptions,23
sanok_rcu_eco,hold_slack_ns,0.007502
sanok_rcu_eco,max_delays_ns,14.8889
sanok_rcu_eco,period_ns,0.888889
sanok_rcu_eco,power_mw,98.0393
sanok_rcu_eco,setup_slack_ns,0.012415
sanok_rcu_eco,synth_cells,54396
sanok_rcu_eco,timed_endpoints,44962
sanok_rcu_eco,wire_length_um,429223
