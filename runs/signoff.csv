name,figure,value
mcr,bench_copy_rate_pct,100
mcr,bench_first_copy_cycles,16
mcr,bench_hop_cycles,3
mcr,bench_ingress_interval_cycles,2
mcr,cell_area_um2,10760.2
mcr,core_area_um2,50129.5
mcr,die_area_um2,52561.5
mcr,excepted_endpoints,16583
mcr,exceptions,14
mcr,hold_slack_ns,-0.075084
mcr,max_delays_ns,0.893
mcr,period_ns,0.893
mcr,power_mw,98.2385
mcr,setup_slack_ns,-0.532865
mcr,synth_cells,50438
mcr,timed_endpoints,77372
mcr,wire_length_um,1.58588e+06
