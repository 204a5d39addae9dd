# CLOCKS
create_clock -name clk_main -period 7.5 [get_ports clk_main]
create_clock -name clk_reg -period 30.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ccu_top_common.sdc

# CORE PORTS
source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk_main]
set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay {*}$main_outside -max 3.4 $core_inputs
set_input_delay {*}$main_outside -min 0.0 $core_inputs
set_output_delay {*}$main_outside -max 3.4 $core_outputs
set_output_delay {*}$main_outside -min 0.0 $core_outputs

# L2 BANK PORTS
set l2_inputs [get_ports -filter "direction == input" l2b*]
set l2_outputs [get_ports -filter "direction == output" l2b*]
set_input_delay {*}$main_outside -max 4.9 $l2_inputs
set_input_delay {*}$main_outside -min 0.0 $l2_inputs
set_output_delay {*}$main_outside -max 4.9 $l2_outputs
set_output_delay {*}$main_outside -min 0.0 $l2_outputs

# REGISTER PORT
set reg_outside [at_mean_arrival clk_reg]
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$reg_outside -max 15.0 $cfg_inputs
set_input_delay {*}$reg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$reg_outside -max 15.0 $cfg_outputs
set_output_delay {*}$reg_outside -min 0.0 $cfg_outputs

# SCAN PORTS
# Chain 20 shifts on clk_reg and every other chain on clk_main. Functional mode leaves the scan data pins
# idle but still checks them, so they get half a period of their own clock.
set main_scan_inputs [delete_from_list [get_ports scan_in*] [get_ports {scan_in[20]}]]
set main_scan_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[20]}]]
set_input_delay {*}$main_outside -max 3.75 $main_scan_inputs
set_input_delay {*}$main_outside -min 0.0 $main_scan_inputs
set_output_delay {*}$main_outside -max 3.75 $main_scan_outputs
set_output_delay {*}$main_outside -min 0.0 $main_scan_outputs
set_input_delay {*}$reg_outside -max 15.0 [get_ports {scan_in[20]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$reg_outside -max 15.0 [get_ports {scan_out[20]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[20]}]

# RESETS
# Both resets are asserted asynchronously and reach only the reset synchronizers of both domains in this
# mode. The bound keeps the release within one clk_main period, and a hold check against an asynchronous
# edge has no meaning.
set_input_delay -clock clk_main 0.0 [get_ports rst_main_n]
set_input_delay -clock clk_reg 0.0 [get_ports rst_reg_n]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_main_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_main_n rst_reg_n}]
