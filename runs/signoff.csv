name,figure,value
ccu_slice,bench_putm_stream_lookups_per_cycle,0.498
ccu_slice,bench_slice_grant_cycles,7
ccu_slice,cell_area_um2,455030
ccu_slice,core_area_um2,1.02421e+06
ccu_slice,die_area_um2,1.06839e+06
ccu_slice,excepted_endpoints,0
ccu_slice,exceptions,4
ccu_slice,hold_slack_ns,0.039577
ccu_slice,period_ns,7.5
ccu_slice,power_mw,33.9255
ccu_slice,setup_slack_ns,0.185532
ccu_slice,synth_cells,20216
ccu_slice,timed_endpoints,15774
ccu_slice,wire_length_um,1.64964e+06
ccu_top,bench_contended_grant_cycles,118
ccu_top,bench_grant_cycles,13
ccu_top,bench_lane_core0_ack,0.281
ccu_top,bench_lane_core0_req,0.731
ccu_top,bench_lane_core0_rsp,0.779
ccu_top,bench_lane_core1_ack,0.272
ccu_top,bench_lane_core1_req,0.711
ccu_top,bench_lane_core1_rsp,0.754
ccu_top,bench_lane_core2_ack,0.274
ccu_top,bench_lane_core2_req,0.711
ccu_top,bench_lane_core2_rsp,0.763
ccu_top,bench_lane_core3_ack,0.281
ccu_top,bench_lane_core3_req,0.733
ccu_top,bench_lane_core3_rsp,0.781
ccu_top,bench_lookups_per_kcycle,1876
ccu_top,bench_mean_open_cycles,31.3
ccu_top,bench_open_requests_per_core,14.64
ccu_top,bench_rsp_hold_kept_rate_pct,103.2
ccu_top,bench_table_full_kept_rate_pct,0
ccu_top,cell_area_um2,3.17685e+06
ccu_top,core_area_um2,9.37702e+06
ccu_top,die_area_um2,9.51199e+06
ccu_top,excepted_endpoints,4248
ccu_top,exceptions,12
ccu_top,hold_slack_ns,0.064634
ccu_top,max_delays_ns,27.5
ccu_top,period_ns,7.5
ccu_top,power_mw,292.841
ccu_top,setup_slack_ns,0.167057
ccu_top,synth_cells,92546
ccu_top,timed_endpoints,115306
ccu_top,wire_length_um,1.28938e+07
