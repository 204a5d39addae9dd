source [file dirname [info script]]/common.tcl

load_design $stage_dir/4_scan.odb
read_constraints
# Repair works to the flow's own slew target, since weak cells on long wires stay within the library's limit
# and still cost up to 1.7 ns a stage.
set_max_transition $max_transition [current_design]

# Scan enable and test mode stay free while the flow builds, so their nets get buffered and shift paths are seen.
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-$max_routing_layer -clock Metal2-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# PRE-PLACED CELLS
set preplaced {}
foreach script $preplace_scripts {
  source $flow_dir/$design/$script
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# The placer reads the channel blockages as density limits, but the legalizer treats any blockage that is not soft as
# closed and would empty the channels, so the blockages turn soft once global placement is done.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
foreach inst $preplaced {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
source $flow_dir/scan_chains.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 20
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# TIMING REPAIR
# Setup is repaired in functional mode, as sign-off times it, since shift at 40 ns has ample slack.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
puts "before timing repair"
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/5_place_setup_unrepaired.rpt
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffering
detailed_placement
global_connect

# CHECKS
check_placement -verbose
check_supplies
check_constrained

# REPORTS
estimate_parasitics -placement
puts "after timing repair"
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $stage_dir/5_place_hold.rpt

write_db $stage_dir/5_place.odb
