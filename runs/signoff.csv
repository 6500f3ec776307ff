name,figure,value
sanok_rcu,bench_cycles,5774
sanok_rcu,bench_request_rate_pct,100
sanok_rcu,bench_response_rate_pct,100
sanok_rcu,bench_return_latency_ps,7135
sanok_rcu,bench_return_rate_pct,100
sanok_rcu,cell_area_um2,8803.86
sanok_rcu,core_area_um2,19717.3
sanok_rcu,die_area_um2,20340.9
sanok_rcu,excepted_endpoints,1687
sanok_rcu,exceptions,23
sanok_rcu,hold_slack_ns,-0.016365
sanok_rcu,max_delays_ns,14.8889
sanok_rcu,period_ns,0.888889
sanok_rcu,power_mw,96.269
sanok_rcu,setup_slack_ns,-0.095173
sanok_rcu,synth_cells,51943
sanok_rcu,timed_endpoints,44662
sanok_rcu,wire_length_um,405132
