source [file dirname [file dirname [file normalize [info script]]]]/common.tcl
set macro_lefs [list $::env(SLICE_LEF)]
set macro_libs [list $::env(SLICE_LIB)]

load_design $stage_dir/4_scan.odb
read_constraints
set_max_transition $max_transition [current_design]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Scan enable and test mode stay free while the flow builds, so their nets get buffered and shift paths are seen.
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-$max_routing_layer -clock Metal2-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SEND REGISTERS
# The registers that drive a slice's request, data and reply pins are held at the north end of the spine during
# global placement, beside the crossbar that loads them. Left free, the placer pulled them toward the far slice pin
# and the crossbar's select logic ended up on the long wire (run T19). A south slice's registers sit at the height
# of the matching north slice pin, further into the spine, and the wire to the slice takes only repeaters.
set slices [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set row_step 0
foreach inst $slices {
  set box [$inst getBBox]
  set row_step [expr {max($row_step, [$box yMin])}]
}
set die [$block getDieArea]
set held {}
foreach inst $slices {
  set box [$inst getBBox]
  set west [expr {[$box xMax] < [$die xMax] / 2}]
  set south [expr {[$box yMin] < $row_step}]
  set inset [expr {[lindex $send_inset $south] * $dbu}]
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set lane [lindex [split [[$iterm getMTerm] getName] _] 0]
    if {$lane ni {req wdat rpl}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![[$driver getMaster] isSequential]} continue
    set pin [$iterm getBBox]
    set column [expr {$count % $send_columns}]
    set offset [expr {$inset + $column * $send_column_pitch * $dbu}]
    set x [expr {$west ? [$box xMax] + $offset : [$box xMin] - $offset - [[$driver getMaster] getWidth]}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 + ($south ? $row_step - [$box yMin] : 0)}]
    $driver setLocation [expr {int($x)}] [expr {int($y)}]
    $driver setPlacementStatus FIRM
    lappend held $driver
    incr count
  }
  puts "PLACE [$inst getName]: $count send registers held"
}
if {![llength $held]} {
  error "no send register found at the slice pins"
}

# LANE CONTROL
# A lane's arbiter and credit counts read the heads of the four core ports' queues and drive the pops back to
# them and the granted beat to the lane buffer at the slice pins. Left to wirelength, the lane flops spread
# across the north end, and the worst reply path crossed the spine four times (run TF6). They are held in a
# block at the north centre of the spine during global placement, between the core ports and the links.
set anchored 0
if {[llength $lane_control]} {
  set west_edge 0
  set east_edge [$die xMax]
  foreach inst $slices {
    set box [$inst getBBox]
    if {[$box xMax] < [$die xMax] / 2} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
  set anchor_x [expr {($west_edge + $east_edge) / 2 - $lane_control_columns * $lane_control_pitch * $dbu / 2}]
  set anchor_y [expr {[[$block getCoreArea] yMax] - $lane_control_depth * $dbu}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    set match 0
    foreach pattern $lane_control {
      if {[string match $pattern $name]} {
        set match 1
        break
      }
    }
    if {!$match} continue
    set x [expr {int($anchor_x + ($anchored % $lane_control_columns) * $lane_control_pitch * $dbu)}]
    set y [expr {int($anchor_y - ($anchored / $lane_control_columns) * $row_height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr anchored
  }
  if {!$anchored} {
    error "no lane control flop matches $lane_control"
  }
}
puts "PLACE $anchored lane control flops held at the north centre"

# CHANNELS
# The placer filled the channels between the slice rows with about 1,000 cells (800 in the west channel beside the
# register port's pins, 200 in the east one), whose nets all leave through the channel mouths, and global routing
# overflowed 445 times in the 250 um round each mouth (run TG16). The router then sent nets out of the channels up
# TopMetal1 over the slices, where five crossed a slice supply strap (TD11). A soft blockage over each channel keeps
# global placement out of it; the port buffers, repair and legalization may still put cells there.
source $flow_dir/ccu_top/spine.tcl
set core [$block getCoreArea]
set channels 0
set channel_blockages {}
foreach {x_low x_high} [list [$core xMin] [expr {int($spine_west * $dbu)}] [expr {int($spine_east * $dbu)}] [$core xMax]] {
  set blockage [odb::dbBlockage_create $block $x_low [expr {int($channel_low * $dbu)}] $x_high [expr {int($channel_high * $dbu)}]]
  $blockage setSoft
  lappend channel_blockages $blockage
  incr channels
}
puts [format "PLACE soft blockages over %d channels, y %.2f to %.2f um" $channels $channel_low $channel_high]

# GLOBAL PLACEMENT
# A first pass without the pins gives the cells positions, the pins are then assigned against them within
# their edge sections, and the second pass places with the pins in their final slots.
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1
source $flow_dir/ccu_top/pins.tcl
# Timing-driven mode is left out, because its buffering pass stops on this die with RSZ-2008 (wire step
# options empty) on a fanout buffer that it has just inserted. Repair follows once the chains are stitched.
global_placement -routability_driven -density $place_density -pad_left 1 -pad_right 1
# The blockages serve global placement only, and no later stage or view carries them.
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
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

# HIGH-FANOUT NETS
# The reset and scan enable nets reach every flip-flop. repair_design buffers such a net one repeater at a time and
# estimates the whole net again after each, which kept it busy for over an hour on this top (run T20). Each of
# these nets first gets a tree by position: its loads are halved across the longer side of their box until a group
# fits the kit's fanout limit, and a buffer at the centroid of each group drives it. The buffers then become the
# loads of the next level, up to the driver.
proc split_loads {loads} {
  global fanout_limit
  if {[llength $loads] <= $fanout_limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

set buffer_master [[ord::get_db] findMaster $fanout_buffer]
set tree_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getInst] isBlock] && [string match clk* [[$iterm getMTerm] getName]]} {
      set clocked 1
      break
    }
    lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
  }
  if {$clocked || [llength $loads] <= $fanout_tree_loads} continue
  set name [$net getName]
  set level 0
  while {[llength $loads] > $fanout_limit} {
    incr level
    set next {}
    foreach group [split_loads $loads] {
      set buffer [odb::dbInst_create $block $buffer_master fanout_[incr tree_buffers]]
      set branch [odb::dbNet_create $block fanout_net_$tree_buffers]
      set x 0
      set y 0
      foreach load $group {
        lassign $load load_x load_y iterm
        $iterm disconnect
        $iterm connect $branch
        incr x $load_x
        incr y $load_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      lappend next [list $x $y [$buffer findITerm A]]
    }
    set loads $next
  }
  puts "PLACE $name: tree of $level levels"
}
puts "PLACE $tree_buffers buffers in the trees of high-fanout nets"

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
remove_rebuffer_chains
repair_timing -setup -skip_buffering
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
