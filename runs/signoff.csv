name,figure,value
rake_cluster,bench_cycles,1675
rake_cluster,cell_area_um2,262161
rake_cluster,core_area_um2,1.00285e+06
rake_cluster,die_area_um2,1.0462e+06
rake_cluster,excepted_endpoints,312
rake_cluster,exceptions,6
rake_cluster,hold_slack_ns,0.099341
rake_cluster,max_delays_ns,8.333
rake_cluster,period_ns,8.333
rake_cluster,power_mw,48.8149
rake_cluster,setup_slack_ns,1.27139
rake_cluster,synth_cells,14643
rake_cluster,timed_endpoints,6280
rake_cluster,wire_length_um,857005
