# SYNTHESIS
set rtl_params {}                   ;# LINE_BUFFERS keeps its RTL value
set clock_period_ps 7500
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist}

# CONSTRAINTS
set sdc_files {constraints/ccu_slice_func.sdc}

# FLOORPLAN
set core_utilization 0.54
set core_aspect 1.5                ;# height over width
set core_margin 10.0
set macro_halo 5.0
set pin_layer Metal3

# PLACEMENT
set max_routing_layer Metal5
set place_density 0.65
set scan_chains 4
set scan_stripe 20.0               ;# row height of the serpentine that orders each chain
set sync_first_stage {*.stage1}
