source [file dirname [info script]]/common.tcl

read_db $stage_dir/6_cts.odb
define_corners slow fast
dict for {corner files} $corner_views {
  if {$corner ni {slow fast}} continue
  lassign $files cells srams
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach macro $macros {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$srams.lib
  }
}
set ::clock_tree_built 1
read_constraints
# Repair works to the flow's own slew target, since weak cells on long wires stay within the library's limit
# and still cost up to 1.7 ns a stage.
set_max_transition $max_transition [current_design]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# INPUT DIODES
# The slice's abstract carries no antenna figures, so wires of the top can charge an input gate here while every
# antenna check passes. Each input net gets a diode beside the cell that it drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_diode]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set sink [lindex [$net getITerms] 0]
  if {$sink eq ""} continue
  set inst [odb::dbInst_create $block $diode input_diode_[incr count]]
  $inst setLocation {*}[[$sink getInst] getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
puts "$count input diodes"
detailed_placement
global_connect

# GLOBAL ROUTE
set_routing_layers -signal Metal2-$max_routing_layer -clock Metal2-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# The stage goes on with any overflow that the router leaves, so that it is reported and read.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $stage_dir/7_grt_congestion_first.rpt -verbose

estimate_parasitics -global_routing
puts "before timing repair"
report_tns
report_wns
report_worst_slack -min

# REPAIR
# Nets between the two pin channels detour around the SRAM pair in the middle of the column, which the placement
# estimate does not see, so slew and setup are repaired again on the routed lengths. Setup repair does without new
# buffers here, because it strings rebuffer chains and remove_buffers crashes once the nets carry global routes.
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffering
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing

# The SRAM inputs lost up to 0.21 ns of hold between this repair and extraction, where the clock reaches way 0 over
# the tree's longest branch, so their clock pins carry a wider hold margin (on top of the SDC's 0.05 ns) while hold
# is repaired.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == [lindex $macros 0]"] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $sram_clock_pins
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_connect

# SECOND GLOBAL ROUTE
# The nets are routed afresh, because incremental routing stopped inside the repair with GRT-0228 (edge usage 65535).
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $stage_dir/7_grt_congestion.rpt -verbose

# ANTENNAS
# Repair waits for detailed routing, since every diode here reroutes its net incrementally on one thread.
check_antennas -report_file $stage_dir/7_grt_antennas.rpt

# CHECKS
check_supplies
check_constrained

# REPORTS
estimate_parasitics -global_routing
puts "after timing repair"
report_design_area
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/7_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $stage_dir/7_grt_hold.rpt

write_db $stage_dir/7_grt.odb
