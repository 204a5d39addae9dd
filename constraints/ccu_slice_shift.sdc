# CLOCKS
create_clock -name clk_main -period 40.0 [get_ports clk_main]

# TEST PORTS
# Shift holds scan_en and test_mode high, which opens every clock gate and keeps the SRAMs disabled.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# COMMON CONSTRAINTS
source constraints/ccu_slice.sdc
