name,figure,value
brx_top,bench_clear_cycles,6137
brx_top,cell_area_um2,1.47253e+06
brx_top,core_area_um2,5.22268e+06
brx_top,die_area_um2,5.50669e+06
brx_top,excepted_endpoints,260
brx_top,exceptions,17
brx_top,hold_slack_ns,0.040493
brx_top,max_delays_ns,4
brx_top,period_ns,8.695
brx_top,power_mw,33.0988
brx_top,setup_slack_ns,0.076509
brx_top,synth_cells,51941
brx_top,timed_endpoints,73604
brx_top,wire_length_um,4.89218e+06
