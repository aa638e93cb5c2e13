name,figure,value
flu,bench_vectors_per_site_cycle,1
flu,cell_area_um2,748153
flu,core_area_um2,7.01427e+06
flu,die_area_um2,7.12677e+06
flu,excepted_endpoints,16120
flu,exceptions,25
flu,hold_slack_ns,0.051042
flu,max_delays_ns,12.5
flu,period_ns,12.5
flu,power_mw,138.98
flu,setup_slack_ns,0.768519
flu,synth_cells,34795
flu,timed_endpoints,57203
flu,wire_length_um,4.17608e+06
