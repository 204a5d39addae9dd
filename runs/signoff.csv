name,figure,value
ccu_slice,bench_slice_grant_cycles,7
ccu_slice,cell_area_um2,457623
ccu_slice,core_area_um2,1.03584e+06
ccu_slice,die_area_um2,1.08028e+06
ccu_slice,excepted_endpoints,0
ccu_slice,exceptions,4
ccu_slice,hold_slack_ns,0.088207
ccu_slice,period_ns,7.5
ccu_slice,power_mw,37.1414
ccu_slice,setup_slack_ns,0.282976
ccu_slice,synth_cells,20621
ccu_slice,timed_endpoints,16008
ccu_slice,wire_length_um,1.59441e+06
