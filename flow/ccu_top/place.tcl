source [file dirname [file dirname [file normalize [info script]]]]/common.tcl
set_thread_count 4
set macro_lefs [list $::env(SLICE_LEF)]
set macro_libs [list $::env(SLICE_LIB)]

load_design $stage_dir/4_scan.odb
read_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Scan enable and test mode stay free while the flow builds, so their nets get buffered and shift paths are seen.
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-$max_routing_layer -clock Metal2-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# REGIONS
# Core ports, request queues and both crossbars sit at the spine's north end under the core pins, the L2
# port registers at the south end beside their pins, and the register file between the slice rows.
# The regions bind only their named registers in global placement, so the unnamed logic follows them freely.
# They are removed before repair and legalization, because the legalizer keeps every other cell out of a
# region and would have to carry that logic far outside.
source $flow_dir/ccu_top/spine.tcl
set core [$block getCoreArea]
set core_low [expr {double([$core yMin]) / $dbu}]
set core_high [expr {double([$core yMax]) / $dbu}]
set channel_centre [expr {($channel_low + $channel_high) / 2.0}]

proc add_region {name y_low y_high patterns} {
  global block dbu spine_west spine_east
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($spine_west * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($spine_east * $dbu)}] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr matched
      }
    }
    if {!$matched} {
      error "region $name: no register matches $pattern"
    }
  }
  puts "PLACE region $name: [llength [$group getInsts]] registers"
}

add_region north_end [expr {$core_high - $north_end_depth}] $core_high $north_end_members
add_region south_end $core_low [expr {$core_low + $south_end_depth}] $south_end_members
add_region middle [expr {$channel_centre - $middle_band / 2}] [expr {$channel_centre + $middle_band / 2}] $middle_members

# GLOBAL PLACEMENT
# A first pass without the pins gives the cells positions, the pins are then assigned against them within
# their edge sections, and the second pass places with the pins in their final slots.
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1
source $flow_dir/ccu_top/pins.tcl
# Timing-driven mode is left out, because its buffering pass stops on this die with RSZ-2008 (wire step
# options empty) on a fanout buffer that it has just inserted. Repair follows once the chains are stitched.
global_placement -routability_driven -density $place_density -pad_left 1 -pad_right 1

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
source $flow_dir/ccu_top/scan_stitch.tcl
write_db $stage_dir/5_1_place_global.odb

# REPAIR
# buffer_ports leaves out the inputs that carry case analysis in sign-off, so those get a buffer of their own.
# Slice output pins carry no slew limit, so without a wire length limit a slice pin would drive a wire
# across the die unrepaired.
estimate_parasitics -placement
buffer_ports
foreach name {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$block findBTerm $name] getNet] getName] -buffer_name ${name}_port_buffer
}
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# TIMING REPAIR
# Setup is repaired in functional mode at the slow corner, as sign-off times it.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $stage_dir/5_place_setup_unrepaired.rpt
puts [format "PLACE before timing repair: setup WNS %.3f ns, TNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
repair_timing -setup
detailed_placement
global_connect

# CHECKS
check_placement -verbose
check_supplies
estimate_parasitics -placement
check_constrained

# REPORTS
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $stage_dir/5_place_hold.rpt
puts [format "PLACE after timing repair: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# SPINE UTILIZATION
# The spine bounds come from pins.tcl, sourced above. Cells in the channel and the edge strips count
# towards the total only.
set core [$block getCoreArea]
set spine_area [expr {($spine_east - $spine_west) * ([$core yMax] - [$core yMin]) / $dbu}]
set spine_cells 0.0
set all_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set all_cells [expr {$all_cells + $area}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {$x >= $spine_west && $x < $spine_east} {
    set spine_cells [expr {$spine_cells + $area}]
  }
}
puts [format "PLACE cells %.0f um2, in the spine %.0f um2 of %.0f um2, utilization %.1f %%" \
  $all_cells $spine_cells $spine_area [expr {100.0 * $spine_cells / $spine_area}]]

write_db $stage_dir/5_place.odb

# PICTURE
save_image -resolution 3 -display_option {Nets/Power false} -display_option {Nets/Ground false} $stage_dir/5_place.png
