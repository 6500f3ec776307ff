name,figure,value
sanok_rcu,bench_cycles,5774
sanok_rcu,bench_request_rate_pct,100
sanok_rcu,bench_response_rate_pct,100
sanok_rcu,bench_return_latency_ps,7135
sanok_rcu,bench_return_rate_pct,100
sanok_rcu,cell_area_um2,8812.22
sanok_rcu,core_area_um2,19748.2
sanok_rcu,die_area_um2,20372.5
sanok_rcu,excepted_endpoints,1687
sanok_rcu,exceptions,23
sanok_rcu,hold_slack_ns,-0.030541
sanok_rcu,max_delays_ns,14.8889
sanok_rcu,period_ns,0.888889
sanok_rcu,power_mw,96.3039
sanok_rcu,setup_slack_ns,-0.109493
sanok_rcu,synth_cells,52710
sanok_rcu,timed_endpoints,44662
sanok_rcu,wire_length_um,416501
