name,figure,value
kdc,bench_build_cycles,16579
kdc,bench_fence_cycles,117916
kdc,bench_isolated_cycles,32887
kdc,bench_sector_cycles,19166
kdc,cell_area_um2,20838.9
kdc,core_area_um2,50946.9
kdc,die_area_um2,52175.7
kdc,excepted_endpoints,13018
kdc,exceptions,18
kdc,hold_slack_ns,0.014375
kdc,max_delays_ns,0.937
kdc,period_ns,0.937
kdc,power_mw,103.654
kdc,setup_slack_ns,0.02832
kdc,synth_cells,114584
kdc,timed_endpoints,124632
kdc,wire_length_um,1.28432e+06
kdc_eco1,bench_build_cycles,16579
kdc_eco1,bench_fence_cycles,118030
kdc_eco1,bench_isolated_cycles,32812
kdc_eco1,bench_sector_cycles,19265
kdc_eco1,cell_area_um2,19564.9
kdc_eco1,core_area_um2,50946.9
kdc_eco1,die_area_um2,52175.7
kdc_eco1,excepted_endpoints,12782
kdc_eco1,exceptions,18
kdc_eco1,hold_slack_ns,0.002194
kdc_eco1,max_delays_ns,0.937
kdc_eco1,period_ns,0.937
kdc_eco1,power_mw,102.7
kdc_eco1,setup_slack_ns,0.053283
kdc_eco1,synth_cells,104200
kdc_eco1,timed_endpoints,119728
kdc_eco1,wire_length_um,1.25867e+06
