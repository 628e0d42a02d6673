name,figure,value
grackler,bench_frame_bytes_per_us,25.6
grackler,bench_steady_end_ns,889556
grackler,bench_steady_start_ns,464515
grackler,cell_area_um2,867788
grackler,core_area_um2,3.62948e+06
grackler,die_area_um2,7.24342e+06
grackler,excepted_endpoints,6783
grackler,exceptions,32
grackler,hold_slack_ns,0.07005
grackler,max_delays_ns,65.24
grackler,multicycles,17
grackler,period_ns,9.615
grackler,power_mw,103.782
grackler,setup_slack_ns,0.029011
grackler,synth_cells,47745
grackler,timed_endpoints,29565
grackler,wire_length_um,3.27643e+06
