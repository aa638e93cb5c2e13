name,figure,value
flu,bench_vectors_per_site_cycle,1
flu,cell_area_um2,764519
flu,core_area_um2,7.01427e+06
flu,die_area_um2,7.12677e+06
flu,excepted_endpoints,15922
flu,exceptions,25
flu,hold_slack_ns,0.050652
flu,max_delays_ns,12.5
flu,period_ns,12.5
flu,power_mw,140.256
flu,setup_slack_ns,0.705278
flu,synth_cells,34795
flu,timed_endpoints,57104
flu,wire_length_um,4.1852e+06
flu_eco1,bench_vectors_per_site_cycle,1
flu_eco1,cell_area_um2,764519
flu_eco1,core_area_um2,7.01427e+06
flu_eco1,die_area_um2,7.12677e+06
flu_eco1,excepted_endpoints,15926
flu_eco1,exceptions,25
flu_eco1,hold_slack_ns,0.050641
flu_eco1,max_delays_ns,12.5
flu_eco1,period_ns,12.5
flu_eco1,power_mw,140.314
flu_eco1,setup_slack_ns,0.705214
flu_eco1,synth_cells,34371
flu_eco1,timed_endpoints,57112
flu_eco1,wire_length_um,4.18888e+06
