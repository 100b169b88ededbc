name,figure,value
kumara,bench_sustained_clusters_per_engine,8
kumara,bench_traffic_from_ns,3.0207e+06
kumara,bench_traffic_to_ns,3.41184e+06
kumara,cell_area_um2,681086
kumara,core_area_um2,2.25387e+06
kumara,die_area_um2,5.08052e+06
kumara,excepted_endpoints,1104
kumara,exceptions,14
kumara,hold_slack_ns,0.044312
kumara,max_delays_ns,7.5
kumara,period_ns,7.5
kumara,power_mw,29.1401
kumara,setup_slack_ns,1.07306
kumara,synth_cells,29832
kumara,timed_endpoints,34321
kumara,wire_length_um,2.22342e+06
kumara_eco,bench_sustained_clusters_per_engine,8
kumara_eco,bench_traffic_from_ns,3.0207e+06
kumara_eco,bench_traffic_to_ns,3.41184e+06
kumara_eco,cell_area_um2,677717
kumara_eco,core_area_um2,2.25387e+06
kumara_eco,die_area_um2,5.08052e+06
kumara_eco,excepted_endpoints,1202
kumara_eco,exceptions,14
kumara_eco,hold_slack_ns,0.039436
kumara_eco,max_delays_ns,7.5
kumara_eco,period_ns,7.5
kumara_eco,power_mw,29.3684
kumara_eco,setup_slack_ns,1.09137
kumara_eco,synth_cells,30204
kumara_eco,timed_endpoints,34577
kumara_eco,wire_length_um,2.256e+06
kumara_two_engines,bench_sustained_clusters_per_engine,8
kumara_two_engines,bench_traffic_from_ns,3.0207e+06
kumara_two_engines,bench_traffic_to_ns,3.41284e+06
kumara_two_engines,cell_area_um2,922956
kumara_two_engines,core_area_um2,2.74174e+06
kumara_two_engines,core_power_mw,10.9847
kumara_two_engines,die_area_um2,5.79846e+06
kumara_two_engines,excepted_endpoints,1108
kumara_two_engines,exceptions,14
kumara_two_engines,hold_slack_ns,0.071501
kumara_two_engines,max_delays_ns,7.5
kumara_two_engines,period_ns,7.5
kumara_two_engines,power_mw,22.2267
kumara_two_engines,setup_slack_ns,0.871993
kumara_two_engines,synth_cells,29813
kumara_two_engines,timed_endpoints,51306
kumara_two_engines,wire_length_um,2.87835e+06
