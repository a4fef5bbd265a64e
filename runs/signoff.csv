name,figure,value
faial_rake,bench_cycles,941
faial_rake,bench_decisions_per_cycle,2
faial_rake,bench_latency_cycles,15
faial_rake,cell_area_um2,303034
faial_rake,core_area_um2,5.87397e+06
faial_rake,die_area_um2,5.99097e+06
faial_rake,excepted_endpoints,1570
faial_rake,exceptions,9
faial_rake,hold_slack_ns,0.073341
faial_rake,max_delays_ns,64.999
faial_rake,period_ns,8.333
faial_rake,power_mw,212.525
faial_rake,setup_slack_ns,0.410063
faial_rake,synth_cells,11793
faial_rake,timed_endpoints,9145
faial_rake,wire_length_um,1.52474e+06
rake_cluster,bench_cycles,1675
rake_cluster,cell_area_um2,269939
rake_cluster,core_area_um2,1.00285e+06
rake_cluster,die_area_um2,1.0462e+06
rake_cluster,excepted_endpoints,314
rake_cluster,exceptions,6
rake_cluster,hold_slack_ns,0.066495
rake_cluster,max_delays_ns,8.333
rake_cluster,period_ns,8.333
rake_cluster,power_mw,48.9577
rake_cluster,setup_slack_ns,0.568436
rake_cluster,synth_cells,14643
rake_cluster,timed_endpoints,6281
rake_cluster,wire_length_um,866762
