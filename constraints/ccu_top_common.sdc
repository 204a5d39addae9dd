# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# REGISTER PORT CROSSING
# The cfg request and done levels cross through two-flop synchronizers, and address, data and read data are
# held while they are qualified. One clk_main period bounds every crossing path, which is less than the two
# edges either synchronizer takes, so qualified data always settles first. Hold across the asynchronous pair
# has no meaning and is cut. Clock groups are not used, because they would remove the setup bound too.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_main]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_main] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_main]
set_false_path -hold -from [get_clocks clk_main] -to [get_clocks clk_reg]
