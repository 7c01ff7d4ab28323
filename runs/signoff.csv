name,figure,value
mdet_chip,bench_carriers_per_ms,49896
mdet_chip,bench_idle_end_ns,82874
mdet_chip,bench_idle_start_ns,32874
mdet_chip,bench_latency_cycles,36
mdet_chip,cell_area_um2,2.38569e+06
mdet_chip,core_area_um2,7.09121e+06
mdet_chip,die_area_um2,1.1448e+07
mdet_chip,excepted_endpoints,33500
mdet_chip,exceptions,31
mdet_chip,hold_slack_ns,-1.71229
mdet_chip,max_delays_ns,8.695
mdet_chip,period_ns,8.695
mdet_chip,power_mw,170.633
mdet_chip,setup_slack_ns,-0.109518
mdet_chip,synth_cells,138004
mdet_chip,timed_endpoints,103554
mdet_chip,wire_length_um,7.80411e+06
