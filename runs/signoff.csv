name,figure,value
brx_top,bench_clear_cycles,6137
brx_top,cell_area_um2,1.70544e+06
brx_top,core_area_um2,5.50865e+06
brx_top,die_area_um2,5.80022e+06
brx_top,excepted_endpoints,268
brx_top,exceptions,17
brx_top,hold_slack_ns,-0.041475
brx_top,max_delays_ns,4
brx_top,period_ns,8.695
brx_top,power_mw,92.936
brx_top,setup_slack_ns,0.160852
brx_top,synth_cells,125148
brx_top,timed_endpoints,71704
brx_top,wire_length_um,5.29406e+06
