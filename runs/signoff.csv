name,figure,value
kx_chip,bench_cycles_per_byte,6
kx_chip,bench_fp_extra_line_clocks,11
kx_chip,bench_path_units,2
kx_chip,bench_request_rows,1.411
kx_chip,cell_area_um2,0
kx_chip,core_area_um2,2.96994e+06
kx_chip,die_area_um2,6.34984e+06
kx_chip,excepted_endpoints,11
kx_chip,exceptions,12
kx_chip,hold_slack_ns,2.21648
kx_chip,max_delays_ns,8.5
kx_chip,multicycles,17
kx_chip,period_ns,8.5734
kx_chip,power_mw,56.0535
kx_chip,request_rows_by_units,2.822
kx_chip,setup_slack_ns,0.910143
kx_chip,synth_cells,76
kx_chip,timed_endpoints,142
kx_chip,wire_length_um,2429.43
kx_core,bench_cycles_per_byte,6
kx_core,bench_fp_extra_line_clocks,11
kx_core,bench_path_units,2
kx_core,bench_request_rows,1.411
kx_core,cell_area_um2,456158
kx_core,core_area_um2,2.85441e+06
kx_core,die_area_um2,2.94294e+06
kx_core,excepted_endpoints,1313
kx_core,exceptions,25
kx_core,hold_slack_ns,0.072714
kx_core,max_delays_ns,8.5
kx_core,multicycles,17
kx_core,period_ns,8.5734
kx_core,power_mw,55.5555
kx_core,setup_slack_ns,0.519762
kx_core,synth_cells,18433
kx_core,timed_endpoints,15676
kx_core,wire_length_um,2.18994e+06
