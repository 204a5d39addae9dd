
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set clock_cells 0

proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    error "no master $name"
  }
  return $cell
}

proc bbox_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A clock cell placed at x y (um), its input on net, its output on a new clock net that it returns.
proc clock_cell {cell name x y net} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  incr ::clock_cells
  return $output
}

# Buffers every $step um along a straight run from x0 y0 to x1 y1; returns the net at the far end.
proc clock_run {name x0 y0 x1 y1 step net} {
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $i / $count}]
    set net [clock_cell $::trunk_buffer ${name}_$i $x $y $net]
  }
  return $net
}

# SINKS
set clock_port [$block findBTerm clk_main]
set port_net [$clock_port getNet]
lassign [bbox_centre [$clock_port getBBox]] pin_x pin_y
set slice_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $slice_pins] != 4} {
  error "expected four slice clock pins on clk_main, found [llength $slice_pins]"
}
puts "CTS clk_main: [llength $slice_pins] slice pins, [llength $register_pins] top sinks"

# CLOCK GATES BESIDE THEIR REGISTERS
# The placer pulls a gate toward its enable logic. Each gate goes to the centroid of the registers that it drives,
# so that its gated net stays short and its tree is built where the registers are.
set moved 0
foreach iterm $register_pins {
  set gate [$iterm getInst]
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set gated [$output getNet]
  set x 0.0
  set y 0.0
  set count 0
  foreach load [$gated getITerms] {
    if {![$load isInputSignal]} continue
    lassign [bbox_centre [[$load getInst] getBBox]] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    incr count
  }
  if {$count == 0} continue
  $gate setLocation [expr {round($x / $count * $dbu)}] [expr {round($y / $count * $dbu)}]
  incr moved
}
puts "CTS $moved clock gates moved to their registers"

# ROOT
# clk_main enters at the north centre. The root buffer beside the pin feeds three branches, each through a head
# buffer of its own beside the root, behind which delay cells can be added:
#  - the slice branch, a trunk down the spine to the centroid of the four slice clock pins and four arms of equal
#    length from there, one tap beside each pin;
#  - the gate branch, a tap at the centroid of the clock gates, below which the tree builder makes their tree;
#  - the flop branch, the same for the registers that no clock gate drives.
foreach iterm [concat $slice_pins $register_pins] {
  $iterm disconnect
}
set root_net [clock_cell $trunk_buffer clock_root $pin_x [expr {$pin_y - $root_offset}] $port_net]
set root_y [expr {$pin_y - $root_offset}]

proc branch_head {name x y} {
  set inst [odb::dbInst_create $::block [master $::trunk_buffer] clock_${name}_head]
  set net [odb::dbNet_create $::block clock_${name}_head_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $::root_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  incr ::clock_cells
  dict set ::heads $name $inst
  return $net
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [bbox_centre [[$iterm getInst] getBBox]] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# SLICE BRANCH
# The arms leave the centroid across the spine and turn toward each pin at the spine's edge, so every arm has the
# same length while the pins lie symmetric about the centroid.
set branch_x 0.0
set branch_y 0.0
foreach iterm $slice_pins {
  lassign [bbox_centre [$iterm getBBox]] slice_pin_x slice_pin_y
  set branch_x [expr {$branch_x + $slice_pin_x / 4.0}]
  set branch_y [expr {$branch_y + $slice_pin_y / 4.0}]
}
set net [branch_head slice $pin_x [expr {$root_y - $delay_offset}]]
set centre_net [clock_run clock_trunk $pin_x $root_y $branch_x $branch_y $trunk_step $net]
set arm 0
foreach iterm $slice_pins {
  set inst [$iterm getInst]
  lassign [bbox_centre [$iterm getBBox]] slice_pin_x slice_pin_y
  set tap_x [expr {$slice_pin_x < $branch_x ? $slice_pin_x + $tap_offset : $slice_pin_x - $tap_offset}]
  set net [clock_run clock_arm${arm}_across $branch_x $branch_y $tap_x $branch_y $trunk_step $centre_net]
  set net [clock_run clock_arm${arm}_along $tap_x $branch_y $tap_x $slice_pin_y $trunk_step $net]
  set tap_net [clock_cell $tap_buffer clock_slice_tap$arm $tap_x $slice_pin_y $net]
  $iterm connect $tap_net
  puts [format "CTS arm %d to %s pin at %.1f %.1f" $arm [$inst getName] $slice_pin_x $slice_pin_y]
  incr arm
}

# GATE AND FLOP BRANCHES
set gate_pins {}
set flop_pins {}
set gated_flops {}
foreach iterm $register_pins {
  set output [[$iterm getInst] findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend gate_pins $iterm
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend gated_flops "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  } else {
    lappend flop_pins $iterm
  }
}
set free_flops [lmap iterm $flop_pins { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]

# Each branch is split into bands along the spine, one tap to a band, so that no leaf tree spans the die.
proc sink_y {iterm} {
  return [lindex [bbox_centre [[$iterm getInst] getBBox]] 1]
}
set sink_ys [lmap iterm $register_pins { sink_y $iterm }]
set band_low [tcl::mathfunc::min {*}$sink_ys]
set band_height [expr {([tcl::mathfunc::max {*}$sink_ys] - $band_low) / $tap_bands + 0.001}]
set tap_nets {}
set branch_flops {}
set gate_band {}
foreach {kind iterms} [list gate $gate_pins flop $flop_pins] {
  for {set band 0} {$band < $tap_bands} {incr band} {
    set members {}
    foreach iterm $iterms {
      if {int(([sink_y $iterm] - $band_low) / $band_height) == $band} {
        lappend members $iterm
      }
    }
    if {![llength $members]} continue
    set name $kind$band
    lassign [centroid $members] tap_x tap_y
    set offset [expr {($kind eq "gate" ? -1 : 1) * $delay_offset * ($band + 2)}]
    set net [branch_head $name [expr {$pin_x + $offset}] $root_y]
    set net [clock_run clock_$name $pin_x $root_y $tap_x $tap_y $trunk_step $net]
    set tap_net [clock_cell $tap_buffer clock_${name}_tap $tap_x $tap_y $net]
    set flops {}
    foreach iterm $members {
      $iterm connect $tap_net
      if {$kind eq "gate"} {
        dict set gate_band [$iterm getInst] $name
        foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend flops "[[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
      } else {
        lappend flops "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    dict set branch_flops $name $flops
    lappend tap_nets [$tap_net getName]
    puts [format "CTS %s tap at %.1f %.1f for %d sinks" $name $tap_x $tap_y [llength $members]]
  }
}
puts "CTS $clock_cells hand-placed clock cells"
detailed_placement

# LEAF TREES
# The tree builder makes a tree only for the nets that are listed: the two taps', clk_reg's and every gated net.
set leaf_nets [concat $tap_nets [[[$block findBTerm clk_reg] getNet] getName]]
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend leaf_nets [[$output getNet] getName]
  }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance -dont_use_dummy_load -repair_clock_nets -apply_ndr none \
  -balance_levels -clk_nets [join $leaf_nets " "]

# BALANCE BY DELAY CELLS
# A gate's tree depends on how many registers it drives, so within a band the gates that drive few registers lead
# the others. First each gate gets fine cells in front of its clock pin until its registers are within a fine cell
# of the band's latest gate. Then each branch whose mean register arrival leads the latest branch gets delay cells
# behind its head, coarse ones while it leads by more than a coarse cell. The slices' registers count at their pin
# arrival plus the insertion delay of their view. Delays are measured at the slow corner with placement parasitics.
proc mean_arrival {pins {offset 0.0}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins] + $offset}]
}
proc branch_arrivals {} {
  set slice_clock_pins [lmap slice [get_cells -filter "ref_name == ccu_slice" *] { string cat [get_full_name $slice]/clk_main }]
  set arrivals [dict create slice [mean_arrival $slice_clock_pins $::slice_latency]]
  dict for {name flops} $::branch_flops {
    dict set arrivals $name [mean_arrival $flops]
  }
  return $arrivals
}
proc gate_flops {gate} {
  set flops {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend flops "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
  return $flops
}
proc delay_in_front {iterm cell} {
  set net [$iterm getNet]
  $iterm disconnect
  lassign [[$iterm getInst] getLocation] x y
  $iterm connect [clock_cell $cell clock_delay$::clock_cells [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $net]
}
set ::clock_tree_built 1
read_constraints

for {set round 0} {$round < $delay_limit} {incr round} {
  estimate_parasitics -placement
  set gate_arrival {}
  set band_latest {}
  foreach iterm $gate_pins {
    set gate [$iterm getInst]
    set band [dict get $gate_band $gate]
    set arrival [mean_arrival [gate_flops $gate]]
    dict set gate_arrival $gate [list $band $arrival]
    if {![dict exists $band_latest $band] || $arrival > [dict get $band_latest $band]} {
      dict set band_latest $band $arrival
    }
  }
  set added 0
  dict for {gate entry} $gate_arrival {
    lassign $entry band arrival
    if {[dict get $band_latest $band] - $arrival >= $fine_delay} {
      delay_in_front [$gate findITerm CLK] $fine_cell
      incr added
    }
  }
  puts "CTS gate round $round: $added gates delayed"
  if {!$added} break
  detailed_placement
}

set arrivals [branch_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
for {set round 0} {$round < $delay_limit} {incr round} {
  puts "CTS branch round $round: [join [lmap {name arrival} $arrivals { format "%s %.3f" $name $arrival }] ", "] ns"
  set added 0
  dict for {name arrival} $arrivals {
    set lead [expr {$latest - $arrival}]
    set head [dict get $heads $name]
    if {$lead >= $coarse_delay} {
      delay_in_front [$head findITerm A] $coarse_cell
      incr added
    } elseif {$lead >= $fine_delay} {
      delay_in_front [$head findITerm A] $fine_cell
      incr added
    }
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
  set arrivals [branch_arrivals]
}
