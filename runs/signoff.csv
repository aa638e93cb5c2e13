name,figure,value
flu,bench_vectors_per_site_cycle,1
flu,cell_area_um2,757958
flu,core_area_um2,7.01427e+06
flu,die_area_um2,7.12677e+06
flu,excepted_endpoints,2912
flu,exceptions,24
flu,hold_slack_ns,0.03279
flu,max_delays_ns,12.5
flu,period_ns,12.5
flu,power_mw,141.473
flu,setup_slack_ns,-0.477597
flu,synth_cells,34664
flu,timed_endpoints,57108
flu,wire_length_um,4.3597e+06
