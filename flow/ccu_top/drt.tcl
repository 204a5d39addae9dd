source [file dirname [file dirname [file normalize [info script]]]]/common.tcl

read_db $stage_dir/7_grt.odb

# The router runs alone on the machine, so it takes more threads than the other stages.
set_thread_count 12

# ROUTING GUIDES
# The global route's blockages in the strips beside the slices guide the global router only and hold no shape. The
# pins at the west channel's north edge reach 0.1 um into u_slice0's strip (scan_in[4] spans y 1,322.9 to
# 1,323.1 um against the slice's edge at 1,323.0 um), and with the blockages in place the router kept their
# access wires as shorts with them through 60 further iterations (run TD8). The blockages are removed here, and
# the router follows the global route's guides, which keep out of the strips.
set block [ord::get_db_block]
set guides [$block getObstructions]
foreach obstruction $guides {
  odb::dbObstruction_destroy $obstruction
}
puts "ROUTE routing guides removed: [llength $guides]"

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

# REPORTS
report_design_area

write_db $stage_dir/8_route.odb
