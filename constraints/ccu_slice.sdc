# CLOCK MARGINS
set_clock_uncertainty -setup 0.225 [get_clocks clk_main]
set_clock_uncertainty -hold 0.05 [get_clocks clk_main]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every instance of the slice uses this one set, so each budget covers the worst of the four placements. The first
# set gave every port 4.5 ns outside the slice and 0 ns for hold. These values are that set moved once by the flat
# slack of the four instances, split evenly between the slice and the top (Poplar-CCU integration notes, section
# Flat timing and port budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_main]

# core request, PutM data and reply
set_input_delay {*}$outside -max 4.60 [get_ports -filter "direction == input" {req_* wdat_* rpl_*}]
set_input_delay {*}$outside -min 0.10 [get_ports -filter "direction == input" {req_* wdat_* rpl_*}]
set_output_delay {*}$outside -max 4.85 [get_ports {req_ready wdat_ready rpl_ready}]
set_output_delay {*}$outside -min -0.15 [get_ports {req_ready wdat_ready rpl_ready}]

# core response, acknowledge and recall
set_input_delay {*}$outside -max 3.40 [get_ports {rsp_ready rsp_ack_ready rcl_ready}]
set_input_delay {*}$outside -min 0.15 [get_ports {rsp_ready rsp_ack_ready rcl_ready}]
set_output_delay {*}$outside -max 4.20 [get_ports -filter "direction == output" {rsp_* rcl_*}]
set_output_delay {*}$outside -min -0.25 [get_ports -filter "direction == output" {rsp_* rcl_*}]

# L2 bank
set_input_delay {*}$outside -max 3.45 [get_ports -filter "direction == input" {l2_req_* l2_rsp_*}]
set_input_delay {*}$outside -min 0.15 [get_ports -filter "direction == input" {l2_req_* l2_rsp_*}]
set_output_delay {*}$outside -max 4.70 [get_ports -filter "direction == output" {l2_req_* l2_rsp_*}]
set_output_delay {*}$outside -min -0.25 [get_ports -filter "direction == output" {l2_req_* l2_rsp_*}]

# register bus
set_input_delay {*}$outside -max 4.00 [get_ports -filter "direction == input" csr_*]
set_input_delay {*}$outside -min 0.10 [get_ports -filter "direction == input" csr_*]
set_output_delay {*}$outside -max 5.75 [get_ports -filter "direction == output" csr_*]
set_output_delay {*}$outside -min -0.20 [get_ports -filter "direction == output" csr_*]

# reset
# rst_main_n is asserted asynchronously but released by the top's synchronizer on clk_main, so its release is timed
# as recovery and removal within the same budget as the data ports.
set_input_delay {*}$outside -max 5.15 [get_ports rst_main_n]
set_input_delay {*}$outside -min 0.30 [get_ports rst_main_n]

# test
set_input_delay {*}$outside -max 5.90 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.05 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 6.05 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.10 [get_ports scan_out*]
