source [file dirname [file dirname [file normalize [info script]]]]/common.tcl

read_db $stage_dir/9_eco_3.odb
source $flow_dir/ccu_top/corners.tcl
set ::clock_tree_built 1
read_constraints

# FILL
# Plain fill only, since the kit's decap cells break Metal1 spacing next to routed wires.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog -remove_cells $fill_cells $stage_dir/6_final.v
write_sdc -no_timestamp $stage_dir/6_final.sdc

# PARASITICS
# The kit's extraction rules are nominal. The slow and fast files scale every capacitance by the spread of the
# kit's other rule sets, as sign-off does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $stage_dir/6_final.spef
set file [open $stage_dir/6_final.spef]
set nominal [read $file]
close $file
dict for {corner scale} $rc_spread {
  set file [open $stage_dir/${design}_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $file
}
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/${design}_$corner.spef
}

# REPORTS
report_design_area
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $stage_dir/6_final_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 > $stage_dir/6_final_hold_slow.rpt
puts [format "FINAL setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
