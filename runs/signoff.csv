name,figure,value
kdir,bench_cycles,14611
kdir,bench_requests_per_kcycle,2000
kdir,cell_area_um2,22980.6
kdir,core_area_um2,81919.5
kdir,die_area_um2,83170.8
kdir,hold_slack_ns,0.001075
kdir,period_ns,0.952
kdir,power_mw,155.739
kdir,setup_slack_ns,0.009129
kdir,synth_cells,129176
kdir,wire_length_um,1.45889e+06
