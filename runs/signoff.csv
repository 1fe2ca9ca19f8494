name,figure,value
kdir,bench_cycles,14611
kdir,bench_fabric_request_share_pct,5
kdir,bench_fabric_request_wait_max,141
kdir,bench_requests_per_kcycle,2000
kdir,bench_socket_wait_max,156
kdir,cell_area_um2,22617.2
kdir,core_area_um2,81919.5
kdir,die_area_um2,83170.8
kdir,excepted_endpoints,2864
kdir,exceptions,13
kdir,hold_slack_ns,0.005428
kdir,max_delays_ns,1.633
kdir,period_ns,0.952
kdir,power_mw,155.223
kdir,setup_slack_ns,0.020501
kdir,synth_cells,126989
kdir,timed_endpoints,107552
kdir,wire_length_um,1.44015e+06
