name,figure,value
grackler,bench_frame_bytes_per_us,25.6
grackler,bench_steady_end_ns,889556
grackler,bench_steady_start_ns,464515
grackler,cell_area_um2,875352
grackler,core_area_um2,3.62948e+06
grackler,die_area_um2,7.24342e+06
grackler,excepted_endpoints,5771
grackler,exceptions,28
grackler,hold_slack_ns,0.091968
grackler,max_delays_ns,65.24
grackler,multicycles,17
grackler,period_ns,9.615
grackler,power_mw,102.501
grackler,setup_slack_ns,0.092944
grackler,synth_cells,47628
grackler,timed_endpoints,29393
grackler,wire_length_um,3.20412e+06
grackler_eco1,bench_frame_bytes_per_us,25.6
grackler_eco1,bench_steady_end_ns,889556
grackler_eco1,bench_steady_start_ns,464515
grackler_eco1,cell_area_um2,876831
grackler_eco1,core_area_um2,3.62948e+06
grackler_eco1,die_area_um2,7.24342e+06
grackler_eco1,excepted_endpoints,6027
grackler_eco1,exceptions,28
grackler_eco1,hold_slack_ns,0.051397
grackler_eco1,max_delays_ns,65.24
grackler_eco1,multicycles,17
grackler_eco1,period_ns,9.615
grackler_eco1,power_mw,102.508
grackler_eco1,setup_slack_ns,0.092924
grackler_eco1,synth_cells,47745
grackler_eco1,timed_endpoints,29393
grackler_eco1,wire_length_um,3.21663e+06
