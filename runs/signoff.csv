name,figure,value
mdet_chip,bench_carriers_per_ms,49896
mdet_chip,bench_idle_end_ns,82874
mdet_chip,bench_idle_start_ns,32874
mdet_chip,bench_latency_cycles,36
mdet_chip,excepted_endpoints,33504
mdet_chip,exceptions,32
mdet_chip,hold_slack_ns,-1.67877
mdet_chip,max_delays_ns,8.695
mdet_chip,period_ns,8.695
mdet_chip,setup_slack_ns,-0.416677
mdet_chip,synth_cells,138004
mdet_chip,timed_endpoints,103556
