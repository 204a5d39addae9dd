source [file dirname [info script]]/common.tcl

read_db $stage_dir/5_place.odb
define_corners slow fast
dict for {corner files} $corner_views {
  if {$corner ni {slow fast}} continue
  lassign $files cells srams
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach macro $macros {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$srams.lib
  }
}
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance -dont_use_dummy_load -repair_clock_nets
detailed_placement
global_connect

# The port budgets count from the mean arrival at the registers, so the SDC is read again once the tree exists.
set ::clock_tree_built 1
read_constraints
set_max_transition $max_transition [current_design]

estimate_parasitics -placement
puts "before timing repair"
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -digits 3 > $stage_dir/6_cts_hold_unrepaired.rpt

# REBUFFER CHAINS
# Chains left by placement are removed, and the repairs from now on do without new buffers for setup.
remove_rebuffer_chains

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
detailed_placement

# HOLD REPAIR
# Hold is repaired with scan_en and test_mode free, so that the shift paths get their buffers too.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
set_case_analysis 0 [get_ports {scan_en test_mode}]

# CHECKS
check_placement -verbose
check_supplies
check_constrained

# REPORTS
estimate_parasitics -placement
puts "after timing repair"
report_design_area
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $stage_dir/6_cts_hold.rpt

write_db $stage_dir/6_cts.odb
