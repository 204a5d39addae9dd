name,figure,value
ccu_slice,bench_putm_stream_lookups_per_cycle,0.498
ccu_slice,bench_slice_grant_cycles,7
ccu_slice,cell_area_um2,455024
ccu_slice,core_area_um2,1.02421e+06
ccu_slice,die_area_um2,1.06839e+06
ccu_slice,excepted_endpoints,0
ccu_slice,exceptions,4
ccu_slice,hold_slack_ns,0.039618
ccu_slice,period_ns,7.5
ccu_slice,power_mw,33.9254
ccu_slice,setup_slack_ns,0.000107
ccu_slice,synth_cells,20216
ccu_slice,timed_endpoints,15774
ccu_slice,wire_length_um,1.64993e+06
ccu_top,bench_contended_grant_cycles,121
ccu_top,bench_grant_cycles,13
ccu_top,cell_area_um2,894572
ccu_top,core_area_um2,6.08879e+06
ccu_top,die_area_um2,6.19478e+06
ccu_top,excepted_endpoints,1368
ccu_top,exceptions,12
ccu_top,hold_slack_ns,-0.005207
ccu_top,max_delays_ns,27.5
ccu_top,period_ns,7.5
ccu_top,setup_slack_ns,-0.473975
ccu_top,synth_cells,25562
ccu_top,timed_endpoints,32174
ccu_top,wire_length_um,4.98001e+06
