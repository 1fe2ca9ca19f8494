name,figure,value
kdir,bench_cycles,14611
kdir,bench_requests_per_kcycle,2000
kdir,cell_area_um2,22449.4
kdir,core_area_um2,81919.5
kdir,die_area_um2,83170.8
kdir,excepted_endpoints,2864
kdir,exceptions,13
kdir,hold_slack_ns,0.005788
kdir,max_delays_ns,1.633
kdir,period_ns,0.952
kdir,power_mw,155.719
kdir,setup_slack_ns,0.027015
kdir,synth_cells,129176
kdir,timed_endpoints,107482
kdir,wire_length_um,1.44119e+06
