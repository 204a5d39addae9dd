# SYNTHESIS
set rtl_params {}
set clock_period_ps 7500
set macros {}

# CONSTRAINTS
set sdc_files {constraints/ccu_top_func.sdc}

# FLOORPLAN
set spine_target 550.0             ;# vertical wiring and core pins set it, not cell area
set channel_limit 50.0
set edge_margin 10.0
set macro_halo 4.0

# PLACEMENT
# Regions hold the named registers of each group, and their logic follows them. Depths are measured
# from the core's north and south edges, the middle band is centred on the channel.
set north_end_depth 560.0
set north_end_members {u_core* core* u_request_xbar* u_response_xbar*}
set south_end_depth 190.0
set south_end_members {u_bank_port* l2b*}
set middle_band 100.0
set middle_members {u_reg_file* u_reg_port*}
set max_routing_layer TopMetal1
set place_density 0.60
set max_wire_length 500.0           ;# um, for the electrical repair
set scan_stripe 50.0               ;# band height of the serpentine that orders each chain
set sync_first_stage {*.stage1*}
