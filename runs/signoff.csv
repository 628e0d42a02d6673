name,figure,value
grackler,bench_frame_bytes_per_us,25.6
grackler,bench_steady_end_ns,889556
grackler,bench_steady_start_ns,464515
grackler,cell_area_um2,833505
grackler,core_area_um2,3.62948e+06
grackler,core_logic_power_mw,32.9351
grackler,die_area_um2,7.24342e+06
grackler,excepted_endpoints,6923
grackler,exceptions,32
grackler,hold_slack_ns,0.08014
grackler,max_delays_ns,65.24
grackler,multicycles,11
grackler,period_ns,9.615
grackler,power_mw,78.8664
grackler,setup_slack_ns,0.072486
grackler,synth_cells,42632
grackler,timed_endpoints,29863
grackler,wire_length_um,3.17886e+06
grackler_eco2,bench_frame_bytes_per_us,25.6
grackler_eco2,bench_steady_end_ns,889556
grackler_eco2,bench_steady_start_ns,464515
grackler_eco2,cell_area_um2,874534
grackler_eco2,core_area_um2,3.62948e+06
grackler_eco2,die_area_um2,7.24342e+06
grackler_eco2,excepted_endpoints,6798
grackler_eco2,exceptions,32
grackler_eco2,hold_slack_ns,0.083173
grackler_eco2,max_delays_ns,65.24
grackler_eco2,multicycles,17
grackler_eco2,period_ns,9.615
grackler_eco2,power_mw,104.156
grackler_eco2,setup_slack_ns,0.286625
grackler_eco2,synth_cells,47739
grackler_eco2,timed_endpoints,29580
grackler_eco2,wire_length_um,3.29072e+06
