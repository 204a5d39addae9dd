source [file dirname [file dirname [file normalize [info script]]]]/common.tcl

read_db $stage_dir/7_grt.odb

# The router runs alone on the machine, so it takes more threads than the other stages.
set_thread_count 12

# ROUTING GUIDES
# The global route's blockages in the strips beside the slices guide the global router only and hold no shape. The
# pins at the west channel's north edge reach 0.1 um into u_slice0's strip (scan_in[4] spans y 1,322.9 to
# 1,323.1 um against the slice's edge at 1,323.0 um), and with the blockages in place the router kept their
# access wires as shorts with them through 60 further iterations (run TD8). The strip blockages are removed here,
# and the router follows the global route's guides, which keep out of the strips.
# The blockage on TopMetal1 over each slice stays while the router runs. Without it, nets at the channel mouths
# left their guides up TopMetal1 over a slice, between its supply straps, and five of them crossed a strap (TD11).
set block [ord::get_db_block]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set guides 0
set keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal1" && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $slice_boxes} {
    lappend keepouts $obstruction
  } else {
    odb::dbObstruction_destroy $obstruction
    incr guides
  }
}
puts "ROUTE routing guides removed: $guides, TopMetal1 blockages over the slices kept: [llength $keepouts]"
if {[llength $keepouts] != [llength $slice_boxes]} {
  error "expected a TopMetal1 blockage over each of [llength $slice_boxes] slices, found [llength $keepouts]"
}

# DETAILED ROUTE
set_routing_layers -signal Metal2-$max_routing_layer -clock Metal2-$max_routing_layer
set route_options [list -output_drc $stage_dir/8_route_drc.rpt -output_maze $stage_dir/8_route_maze.log -verbose 1]
detailed_route {*}$route_options

# ANTENNA REPAIR
# Each round reroutes only around the new diodes, but still runs the router's early passes again.
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -ratio_margin 10
  detailed_route {*}$route_options
}

# CHECKS
check_antennas -report_file $stage_dir/8_route_antennas.rpt
if {![design_is_routed -verbose]} {
  error "the top has unrouted nets"
}
check_placement -verbose

# The TopMetal1 blockages serve the router only, and no later stage or view carries them.
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# REPORTS
report_design_area

write_db $stage_dir/8_route.odb
