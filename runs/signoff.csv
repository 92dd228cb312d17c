name,figure,value
brx_top,bench_clear_cycles,6137
brx_top,cell_area_um2,1.48998e+06
brx_top,core_area_um2,5.22639e+06
brx_top,die_area_um2,5.51052e+06
brx_top,excepted_endpoints,262
brx_top,exceptions,17
brx_top,hold_slack_ns,0.07956
brx_top,max_delays_ns,4
brx_top,period_ns,8.695
brx_top,power_mw,36.4857
brx_top,setup_slack_ns,0.254746
brx_top,synth_cells,51612
brx_top,timed_endpoints,75078
brx_top,wire_length_um,5.12349e+06
