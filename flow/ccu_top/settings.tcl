# SYNTHESIS
set rtl_params {}
set clock_period_ps 7500
set macros {}

# CONSTRAINTS
set sdc_files {constraints/ccu_top_func.sdc}
set max_transition 0.8              ;# ns, the flow's own slew target; the library allows 2.51 ns

# FLOORPLAN
set spine_target 1950.0            ;# 1,300 um held the amended top at 67.7 % (run T19); this gives about 45 %
set channel_limit 50.0
set edge_margin 10.0
set macro_halo 4.0

# PLACEMENT
# No region binds a group of registers. This placer keeps every other cell out of a region, and the logic and
# the slice links that belonged beside the bound registers piled up outside it.
set max_routing_layer TopMetal1
set place_density 0.60
set max_wire_length 500.0           ;# um, for the electrical repair
set send_inset {60.0 200.0}        ;# um into the spine from a north and a south slice's pin edge
set send_columns 4
set send_column_pitch 30.0
set lane_control {u_request_xbar.g_slice*_arbiter.* u_request_xbar.g_slice*.header_credit* u_request_xbar.g_slice*.data_credit*
  u_request_xbar.g_slice*.reply_credit*} ;# flop name patterns held at the north centre during global placement
set lane_control_depth 120.0       ;# um below the core's north edge
set lane_control_columns 8
set lane_control_pitch 12.0
set fanout_tree_loads 200          ;# loads above which a net gets its buffer tree before repair
set fanout_limit 8                 ;# the kit's fanout limit
set fanout_buffer sg13g2_buf_4
set scan_stripe 50.0               ;# band height of the serpentine that orders each chain
set sync_first_stage {*.stage1*}

# CTS
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_size 8                 ;# the kit's fanout limit binds the leaves
set cluster_diameter 60
set buffer_distance 100
set hold_margin 0.05
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_16
set trunk_step 350.0               ;# um between trunk buffers
set root_offset 15.0               ;# um from the clock pin to the root buffer
set tap_offset 15.0                ;# um from a slice clock pin to its tap
set delay_offset 10.0
set coarse_cell sg13g2_dlygate4sd1_1
set coarse_delay 0.45              ;# ns, about one coarse cell at the slow corner
set fine_cell sg13g2_buf_4
set fine_delay 0.12
set delay_limit 12                 ;# rounds of the balance
set tap_bands 4                    ;# taps of each register branch along the spine
set send_clock_cells 2             ;# coarse cells in front of the registers that drive slice pins (four in TC12)
set send_slot_pattern {u_link*.u_*.g_slot*}  ;# waiting slots of the lane buffers, skewed with the send registers
set gate_reach 250.0               ;# um from the centroid of its registers, beyond which a clock gate is copied

# ROUTING
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set congestion_iterations 30
set antenna_diode sg13g2_antennanp
set antenna_rounds 2

# GLOBAL ROUTE
# Wider reductions than placement's, so the global router spreads the wires and leaves the detailed router less
# to mend. With Metal2 at 0.65, Metal3 at 0.5 and 0.15 above, detailed routing of a block of this kit at size took
# less than half the time of a flat 0.2. The spine is about 45 % full (run T20), so the capacity is there.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rc_spread {slow 1.12 typ 1.0 fast 0.88}

# ECO
set eco_antenna_rounds 3
set eco_unlock_reach 30.0           ;# um around a sized driver whose cells may move when it finds no site
set eco_setup_margin 0.10           ;# ns of setup the ECO repairs to; TE7 repaired to 0.03 on its estimates and its layout read -0.180 (TF9)
set eco_drive_cell sg13g2_buf_8     ;# buffer that takes over the loads of a slow logic gate on a long wire
set eco_drive_delay 0.35            ;# ns of stage delay from which a logic gate on a missing path gets one
set eco_drive_span 100.0            ;# um of half-perimeter of its net, from which it does
set eco_hold_pads {sg13g2_dlygate4sd1_1 0.70 sg13g2_buf_1 0.30} ;# hold pad cells with the setup slack (ns) each needs
set eco_hold_pad_paths 400          ;# hold endpoints under the margin that the pads look at
set eco_clock_pads {sg13g2_dlygate4sd1_1 0.20 sg13g2_buf_2 0.15} ;# clock pad cells with the input hold slack (ns) each needs:
                                    ;# its fast-corner delay on one clock pin (0.12, 0.07 ns) and the hold margin
set eco_clock_pad_setup 0.80        ;# ns of setup that the paths from a padded register keep
set eco_drive_paths 200             ;# worst paths searched, one for each endpoint

# CLOCK ROUND
set eco_clock_round_slack 0.03      ;# ns of routed setup slack under which the clock round pads a register
