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
set max_transition 0.5              ;# ns, the flow's own slew target; the library allows 2.51 ns (0.8 left a buffer at 0.85 ns on 0.27 pF in F4)
set preplace_scripts {sram_registers.tcl}
set setup_margin 0.5               ;# ns, global route read 1.1 ns worse than the placement estimate (run G7)
set scan_chains 4
set scan_stripe 20.0               ;# row height of the serpentine that orders each chain
set sync_first_stage {*.stage1}

# CTS
# Each corner names its cell and SRAM views. The kit characterizes the fast SRAM at -55 C, the nearest to -40 C.
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_size 8                 ;# the kit's fanout limit binds the leaves
set cluster_diameter 60
set buffer_distance 100
set hold_margin 0.05

# ROUTING
set layer_adjustments {Metal2 0.35 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set antenna_diode sg13g2_antennanp
set antenna_rounds 3
set route_setup_margin 0.1         ;# ns, detailed routing and extraction lost 0.04 to 0.1 ns after global route (runs F6, F7)
set sram_hold_margin 0.25          ;# ns over hold_margin at the SRAM inputs, which lost up to 0.21 ns from global route to extraction (run F3)

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rc_spread {slow 1.12 typ 1.0 fast 0.88}

# ECO
set eco_hold_margin 0.02           ;# ns, on extracted wires
