name,figure,value
mcr,bench_copy_rate_pct,100
mcr,bench_first_copy_cycles,16
mcr,bench_hop_cycles,3
mcr,bench_ingress_interval_cycles,2
mcr,cell_area_um2,13004.1
mcr,core_area_um2,50129.5
mcr,die_area_um2,52561.5
mcr,excepted_endpoints,17314
mcr,exceptions,14
mcr,hold_slack_ns,-0.013735
mcr,max_delays_ns,0.893
mcr,period_ns,0.893
mcr,power_mw,72.4636
mcr,setup_slack_ns,-0.106215
mcr,synth_cells,51175
mcr,timed_endpoints,79691
mcr,wire_length_um,979853
