name,figure,value
flu,bench_vectors_per_site_cycle,1
flu,cell_area_um2,727834
flu,core_area_um2,7.01427e+06
flu,die_area_um2,7.12677e+06
flu,excepted_endpoints,2660
flu,exceptions,24
flu,hold_slack_ns,-0.001364
flu,max_delays_ns,12.5
flu,period_ns,12.5
flu,power_mw,138.079
flu,setup_slack_ns,-0.710564
flu,synth_cells,34183
flu,timed_endpoints,56212
flu,wire_length_um,4.10225e+06
