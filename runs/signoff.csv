name,figure,value
kdc,bench_build_cycles,16579
kdc,bench_fence_cycles,118030
kdc,bench_isolated_cycles,32812
kdc,bench_sector_cycles,19265
kdc,cell_area_um2,19507.8
kdc,core_area_um2,50946.9
kdc,die_area_um2,52175.7
kdc,excepted_endpoints,12562
kdc,exceptions,18
kdc,hold_slack_ns,0.0108
kdc,max_delays_ns,0.937
kdc,period_ns,0.937
kdc,power_mw,102.473
kdc,setup_slack_ns,0.061021
kdc,synth_cells,103625
kdc,timed_endpoints,119422
kdc,wire_length_um,1.25183e+06
