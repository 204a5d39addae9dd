source [file dirname [file dirname [file normalize [info script]]]]/common.tcl

read_db $stage_dir/6_cts.odb
source $flow_dir/ccu_top/corners.tcl
set ::clock_tree_built 1
read_constraints
set_max_transition $max_transition [current_design]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]

# SLICE PIN DIODES
# The slice abstract carries no antenna figures, so a top wire can charge a gate inside a slice, or a top gate
# that a slice pin drives, while every antenna check passes. Each slice input gets a diode beside its pin, and
# each gate on a slice output net gets one beside the gate.
set diode [[ord::get_db] findMaster $antenna_diode]
set diodes 0
proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode slice_diode_[incr diodes]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach slice [$block getInsts] {
  if {![[$slice getMaster] isBlock]} continue
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
        add_diode $net {*}[[$sink getInst] getLocation]
      }
    }
  }
}
puts "ROUTE $diodes diodes at slice pins"
detailed_placement
global_connect

# ROUTING BLOCKAGES
# The strips between the die edge and the slices hold no rows, and the slices leave TopMetal1 free. A wire that the
# global router sends along a strip or over a slice cannot be buffered there: repair put its buffers on the slice
# outline, and legalization moved them up to 854 um into the spine (runs TG8 and TG9). Signal layers are blocked
# in every strip beside a slice, and TopMetal1 over each slice, so that every top wire stays where cells can sit.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set strip_limit [expr {int($channel_limit * $dbu)}]
set blocked 0
foreach slice [$block getInsts] {
  if {![[$slice getMaster] isBlock]} continue
  set box [$slice getBBox]
  set strips {}
  if {[$box xMin] > [$die xMin] && [$box xMin] - [$die xMin] < $strip_limit} {
    lappend strips [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[$box xMax] < [$die xMax] && [$die xMax] - [$box xMax] < $strip_limit} {
    lappend strips [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
  }
  if {[$box yMin] > [$die yMin] && [$box yMin] - [$die yMin] < $strip_limit} {
    lappend strips [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
  }
  if {[$box yMax] < [$die yMax] && [$die yMax] - [$box yMax] < $strip_limit} {
    lappend strips [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  }
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    foreach strip $strips {
      odb::dbObstruction_create $block $tech_layer {*}$strip
      incr blocked
    }
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr blocked
}
puts "ROUTE $blocked routing blockages in the edge strips and over the slices"
if {$blocked != 4 * (2 * 5 + 1)} {
  error "expected two edge strips beside each of four slices, found $blocked blockages"
}

# GLOBAL ROUTE
set_routing_layers -signal Metal2-$max_routing_layer -clock Metal2-$max_routing_layer
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $stage_dir/7_grt_congestion_first.rpt

estimate_parasitics -global_routing
puts "before timing repair"
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $stage_dir/7_grt_setup_unrepaired.rpt

# REPAIR
# Slew, setup and hold are repaired on the routed lengths. Setup repair does without new buffers, since it strings
# rebuffer chains that can no longer be removed once the nets carry global routes.
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_buffering
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
global_connect

# LARGEST LEGALIZATION MOVES
set moves {}
dict for {name location} $before {
  lassign $location x0 y0
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign [$inst getLocation] x1 y1
  lappend moves [list $name [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}] $x0 $y0]
}
foreach move [lrange [lsort -real -decreasing -index 1 $moves] 0 9] {
  lassign $move name distance x y
  puts [format "ROUTE moved %.1f um from %.1f %.1f: %s" $distance [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name]
}

# SECOND GLOBAL ROUTE
# The nets are routed afresh, because incremental routing stopped inside the repair in the slice flow (GRT-0228).
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $stage_dir/7_grt_congestion.rpt

# ANTENNAS
# Repair follows detailed routing, which sees the real wires.
check_antennas -report_file $stage_dir/7_grt_antennas.rpt

# CHECKS
check_placement -verbose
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
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format summary \
  > $stage_dir/7_grt_setup_endpoints.rpt
puts [format "ROUTE global: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $stage_dir/7_grt.odb
