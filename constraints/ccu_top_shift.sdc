# CLOCKS
create_clock -name clk_main -period 40.0 [get_ports clk_main]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift holds every scan mux on its scan input and bypasses the reset synchronizers, so the reset pins
# reach the flip-flops directly and the tester keeps them released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/ccu_top_common.sdc

# TESTER TIMING ON CLK_MAIN
# The tester drives inputs and strobes outputs at mid-cycle, so every port gets half the shift period.
source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk_main]
set reg_side [get_ports {cfg_* scan_in[20] scan_out[20]}]
set main_inputs [delete_from_list [all_inputs] [get_ports {clk_main clk_reg rst_main_n rst_reg_n scan_en test_mode}]]
set main_inputs [delete_from_list $main_inputs $reg_side]
set main_outputs [delete_from_list [all_outputs] $reg_side]
set_input_delay {*}$main_outside -max 20.0 $main_inputs
set_input_delay {*}$main_outside -min 0.0 $main_inputs
set_output_delay {*}$main_outside -max 20.0 $main_outputs
set_output_delay {*}$main_outside -min 0.0 $main_outputs

# TESTER TIMING ON CLK_REG
set reg_outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports -filter "direction == input" {cfg_* scan_in[20]}]
set reg_outputs [get_ports -filter "direction == output" {cfg_* scan_out[20]}]
set_input_delay {*}$reg_outside -max 20.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 20.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# RESETS
# The resets pass the synchronizers in this mode and reach every flip-flop of their domain. They are
# asynchronous to the tester's clocks, so they keep a bound of half the shift period and no hold check.
set_input_delay -clock clk_main 0.0 [get_ports rst_main_n]
set_input_delay -clock clk_reg 0.0 [get_ports rst_reg_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_main_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_main_n rst_reg_n}]
