name,figure,value
kdc,bench_build_cycles,20116
kdc,bench_fence_cycles,129091
kdc,bench_isolated_cycles,47172
kdc,bench_sector_cycles,65205
kdc,cell_area_um2,14006.8
kdc,core_area_um2,44122.6
kdc,die_area_um2,45266.8
kdc,excepted_endpoints,9346
kdc,exceptions,18
kdc,hold_slack_ns,0.014031
kdc,max_delays_ns,0.937
kdc,period_ns,0.937
kdc,power_mw,77.7047
kdc,setup_slack_ns,0.037857
kdc,synth_cells,82597
kdc,timed_endpoints,84718
kdc,wire_length_um,1.03483e+06
