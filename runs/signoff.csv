name,figure,value
brx_top,bench_clear_cycles,6137
brx_top,cell_area_um2,1.49958e+06
brx_top,core_area_um2,5.28039e+06
brx_top,die_area_um2,5.56593e+06
brx_top,excepted_endpoints,260
brx_top,exceptions,17
brx_top,hold_slack_ns,0.074185
brx_top,max_delays_ns,4
brx_top,period_ns,8.695
brx_top,power_mw,36.8771
brx_top,setup_slack_ns,0.213034
brx_top,synth_cells,51941
brx_top,timed_endpoints,75044
brx_top,wire_length_um,4.97713e+06
