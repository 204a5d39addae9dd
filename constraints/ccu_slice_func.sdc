# CLOCKS
create_clock -name clk_main -period 7.5 [get_ports clk_main]

# TEST PORTS
# Functional operation holds scan shift and test mode off, so the scan muxes stay out of these paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# COMMON CONSTRAINTS
source constraints/ccu_slice.sdc
