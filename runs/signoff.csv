name,figure,value
mcr,bench_copy_rate_pct,100
mcr,bench_first_copy_cycles,16
mcr,bench_hop_cycles,3
mcr,bench_ingress_interval_cycles,2
mcr,cell_area_um2,13035.1
mcr,core_area_um2,50129.5
mcr,die_area_um2,52561.5
mcr,excepted_endpoints,17370
mcr,exceptions,14
mcr,hold_slack_ns,0.009769
mcr,max_delays_ns,0.893
mcr,period_ns,0.893
mcr,power_mw,66.5547
mcr,setup_slack_ns,0.000889
mcr,synth_cells,51469
mcr,timed_endpoints,79859
mcr,wire_length_um,993374
