# SYNTHESIS
set rtl_params {LINE_BUFFERS 4}
set clock_period_ps 7500
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist}

# FLOORPLAN
set core_utilization 0.70
set core_aspect 1.0
set core_margin 10.0
set macro_halo 5.0
set pin_layer TopMetal1

# PLACEMENT
set max_routing_layer TopMetal1
set place_density 0.62
set scan_chains 2
set scan_stripe 20.0
set sync_first_stage {*.stage1}
