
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
# The placer pulls a gate toward its enable logic, and the registers of some gates lie more than a millimetre apart,
# most by a core port and the rest by the slice links. A gate at the centroid of such registers sits away from all
# of them, and the tree builder spans the whole box with a tree up to eight levels deep. The registers of each gate are therefore grouped
# so that none lies farther than gate_reach from the centroid of its group. The gate goes to the first group, and a
# copy of it on the same enable pins goes to each further group.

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

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc nearest {point centres} {
  set best 0
  for {set index 1} {$index < [llength $centres]} {incr index} {
    if {[distance $point [lindex $centres $index]] < [distance $point [lindex $centres $best]]} {
      set best $index
    }
  }
  return $best
}

# Returns {centre registers} for each group. A new group starts at the register farthest from its centre, and the
# groups are then settled by a few passes of nearest centre and centroid.
proc register_groups {registers} {
  set points [lmap iterm $registers { bbox_centre [[$iterm getInst] getBBox] }]
  set centres [list [centroid $registers]]
  while {1} {
    for {set pass 0} {$pass < 4} {incr pass} {
      set groups [dict create]
      foreach iterm $registers point $points {
        dict lappend groups [nearest $point $centres] $iterm
      }
      set centres [lmap index [dict keys $groups] { centroid [dict get $groups $index] }]
    }
    set farthest 0.0
    foreach point $points {
      set gap [distance $point [lindex $centres [nearest $point $centres]]]
      if {$gap > $farthest} {
        set farthest $gap
        set far_point $point
      }
    }
    if {$farthest <= $::gate_reach} break
    lappend centres $far_point
  }
  set groups [dict create]
  foreach iterm $registers point $points {
    dict lappend groups [nearest $point $centres] $iterm
  }
  return [lmap index [dict keys $groups] { list [lindex $centres $index] [dict get $groups $index] }]
}

set gates 0
set copies 0
foreach iterm $register_pins {
  set gate [$iterm getInst]
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set gated [$output getNet]
  set registers {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      lappend registers $load
    }
  }
  if {![llength $registers]} continue
  incr gates
  set groups [register_groups $registers]
  lassign [lindex $groups 0 0] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set copy 0
  foreach group [lrange $groups 1 end] {
    lassign $group centre members
    incr copy
    set twin [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$copy]
    foreach pin [$gate getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        [$twin findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
    set twin_net [odb::dbNet_create $block [$gated getName]_copy$copy]
    $twin_net setSigType [$gated getSigType]
    [$twin findITerm GCLK] connect $twin_net
    foreach member $members {
      $member disconnect
      $member connect $twin_net
    }
    lassign $centre x y
    $twin setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $twin setPlacementStatus PLACED
    lappend register_pins [$twin findITerm CLK]
    incr copies
  }
}
puts "CTS $gates clock gates moved to their registers, $copies copies beside registers farther than $gate_reach um"

# ROOT
# clk_main enters at the north centre. The root buffer beside the pin feeds three branches, each through a buffer
# of its own beside the root. Behind it, every branch or band has a head buffer, in front of which delay cells can
# be added:
#  - the slice branch, a trunk down the spine to the centroid of the four slice clock pins and four arms of equal
#    length from there, one tap beside each pin;
#  - the gate branch, a tap at the centroid of the clock gates, below which the tree builder makes their tree;
#  - the flop branch, the same for the registers that no clock gate drives.
foreach iterm [concat $slice_pins $register_pins] {
  $iterm disconnect
}
set root_net [clock_cell $trunk_buffer clock_root $pin_x [expr {$pin_y - $root_offset}] $port_net]
set root_y [expr {$pin_y - $root_offset}]

proc branch_head {name x y parent} {
  set inst [odb::dbInst_create $::block [master $::trunk_buffer] clock_${name}_head]
  set net [odb::dbNet_create $::block clock_${name}_head_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $parent
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  incr ::clock_cells
  dict set ::heads $name $inst
  return $net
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
set slice_net [clock_cell $trunk_buffer clock_slice_branch $pin_x [expr {$root_y - $delay_offset / 2}] $root_net]
set net [branch_head slice $pin_x [expr {$root_y - $delay_offset}] $slice_net]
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
# Each gate's registers are listed now, because once the tree is built its gated net reaches only a buffer.
set gate_pins {}
set flop_pins {}
set gate_registers {}
foreach iterm $register_pins {
  set output [[$iterm getInst] findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend gate_pins $iterm
    set names {}
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend names "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    dict set gate_registers [$iterm getInst] $names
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

# The gate and flop bands hang on a branch buffer of their kind, since with every band's head on the root
# buffer it drove nine loads against the kit's fanout limit of 8 (run ST7).
foreach {kind iterms} [list gate $gate_pins flop $flop_pins] {
  set side [expr {$kind eq "gate" ? -1 : 1}]
  set kind_net [clock_cell $trunk_buffer clock_${kind}_branch [expr {$pin_x + $side * $delay_offset}] \
    [expr {$root_y - $delay_offset / 2}] $root_net]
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
    set offset [expr {$side * $delay_offset * ($band + 2)}]
    set net [branch_head $name [expr {$pin_x + $offset}] $root_y $kind_net]
    set net [clock_run clock_$name $pin_x $root_y $tap_x $tap_y $trunk_step $net]
    set tap_net [clock_cell $tap_buffer clock_${name}_tap $tap_x $tap_y $net]
    set flops {}
    foreach iterm $members {
      $iterm connect $tap_net
      if {$kind eq "gate"} {
        dict set gate_band [$iterm getInst] $name
        lappend flops {*}[dict get $gate_registers [$iterm getInst]]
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

# CLOCK FANOUT
# On the small gated nets of the L2 response stages the builder hangs 16 branches on the root buffer, past the
# kit's fanout limit of 8. The loads of such a buffer are split, in order of position, behind buffers of its
# own kind, eight to each.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  if {[llength $loads] <= $cluster_size} continue
  set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first $cluster_size} {
    set group [lrange $loads $first [expr {$first + $cluster_size - 1}]]
    incr split
    set buffer [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$split]
    set branch [odb::dbNet_create $block [$net getName]_split$split]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set x 0
    set y 0
    foreach load $group {
      lassign $load load_x load_y iterm
      $iterm disconnect
      $iterm connect $branch
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
puts "CTS $split buffers split off over-loaded clock buffers"

# LEAF LEVEL
# The builder hangs a few registers on a buffer of the level above the leaves, beside the leaf buffers that it
# drives, and those registers see the clock one buffer early (0.1 ns). They are moved behind a buffer of their own,
# of the kind of their neighbours.
set leveled 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set sinks {}
  set neighbour ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getInst] findITerm X] ne "NULL"} {
      set neighbour [[$iterm getInst] getMaster]
    } else {
      lappend sinks $iterm
    }
  }
  if {$neighbour eq "" || ![llength $sinks]} continue
  incr leveled
  set buffer [odb::dbInst_create $block $neighbour [$inst getName]_leaf]
  set leaf [odb::dbNet_create $block [$net getName]_leaf]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf
  }
  lassign [centroid $sinks] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
}
puts "CTS $leveled clock buffers gave their registers a leaf buffer"
detailed_placement

# BALANCE BY DELAY CELLS
# A gate's tree depends on how many registers it drives and how far apart they lie, and the builder does not
# balance one gated tree against another, so within a band the small trees lead the others. First each gate gets
# delay cells in front of its clock pin until the mean of its registers is within half a fine cell of the band's
# latest gate. Then each branch gets delay cells in front of its head until its mean register arrival is within half
# a fine cell of the latest branch. A lead of more than a coarse cell takes as many coarse cells at once, and each
# of them is shorter than coarse_delay at this corner, so the lead never turns over. The slices' registers count at
# their pin arrival plus the insertion delay of their view. Delays are measured at the slow corner with placement
# parasitics.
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
proc delay_in_front {iterm cell} {
  set net [$iterm getNet]
  $iterm disconnect
  lassign [[$iterm getInst] getLocation] x y
  $iterm connect [clock_cell $cell clock_delay$::clock_cells [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $net]
}
proc delay_cells {iterm lead} {
  if {$lead >= $::coarse_delay} {
    for {set count 0} {$count < int($lead / $::coarse_delay)} {incr count} {
      delay_in_front $iterm $::coarse_cell
    }
    return 1
  }
  if {$lead >= $::fine_delay / 2} {
    delay_in_front $iterm $::fine_cell
    return 1
  }
  return 0
}
set ::clock_tree_built 1
read_constraints

# The latest gate of each band in the first round is its reference and gets no cell. The others are measured
# against it anew in every round, and a cell in front of one gate leaves the others as they were.
set band_reference {}
set band_latest {}
for {set round 0} {$round < $delay_limit} {incr round} {
  estimate_parasitics -placement
  set gate_arrival {}
  foreach iterm $gate_pins {
    set gate [$iterm getInst]
    set band [dict get $gate_band $gate]
    set arrival [mean_arrival [dict get $gate_registers $gate]]
    dict set gate_arrival $gate $arrival
    if {!$round && (![dict exists $band_latest $band] || $arrival > [dict get $band_latest $band])} {
      dict set band_latest $band $arrival
      dict set band_reference $band $gate
    }
  }
  set added 0
  dict for {gate arrival} $gate_arrival {
    set reference [dict get $band_reference [dict get $gate_band $gate]]
    incr added [delay_cells [$gate findITerm CLK] [expr {[dict get $gate_arrival $reference] - $arrival}]]
  }
  puts "CTS gate round $round: $added gates delayed"
  if {!$added} break
  detailed_placement
}

# COMMON DELAY
# The bands of each kind lead the slices' registers by up to a nanosecond and more, and a delay in front of a band
# head lies on no path that two bands share. With 5 % derates such a delay costs a path between two bands a tenth
# of its value, since clock reconvergence pessimism removal gives back only the shared part. Each kind's branch
# buffer therefore first gets as many coarse cells as the latest band of its kind can take.
foreach kind {gate flop} {
  set branch [$block findInst clock_${kind}_branch]
  set common 0
  set lead 0.0
  for {set round 0} {$round < $delay_limit} {incr round} {
    estimate_parasitics -placement
    set arrivals [branch_arrivals]
    set latest_band [tcl::mathfunc::max {*}[dict values [dict filter $arrivals key ${kind}*]]]
    set lead [expr {[dict get $arrivals slice] - $latest_band}]
    if {$lead < $coarse_delay} break
    for {set count 0} {$count < int($lead / $coarse_delay)} {incr count} {
      delay_in_front [$branch findITerm A] $coarse_cell
      incr common
    }
    detailed_placement
  }
  puts [format "CTS common delay of the %s branch: %d coarse cells, its latest band %.3f ns ahead of the slices" \
    $kind $common $lead]
}

# The branches are measured in the same way against the branch that is latest in the first round, normally the
# slices'. A cell in front of a head unloads the root, which moves every branch together.
estimate_parasitics -placement
set arrivals [branch_arrivals]
set reference [lindex [lsort -real -stride 2 -index 1 -decreasing $arrivals] 0]
for {set round 0} {$round < $delay_limit} {incr round} {
  puts "CTS branch round $round: [join [lmap {name arrival} $arrivals { format "%s %.3f" $name $arrival }] ", "] ns"
  set added 0
  dict for {name arrival} $arrivals {
    set head [dict get $heads $name]
    incr added [delay_cells [$head findITerm A] [expr {[dict get $arrivals $reference] - $arrival}]]
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
  set arrivals [branch_arrivals]
}

# SEND REGISTER SKEW
# The registers that drive the slices' request, data and reply pins, and the waiting slots of their lane buffers,
# take the crossbar's beat at the far end of the spine, while the send registers' paths to the slice pins had
# 3.1 ns or more to spare (run TF6, slow corner). They are clocked later than their band by send_clock_cells
# coarse delay cells in front of each clock gate whose registers all drive slice pins or are slots, and in front
# of each send register on an ungated branch. On a gate's clock pin a coarse cell gives about 0.2 ns at the slow
# corner, not the 0.45 ns of the balance above (run TC11).
set send_registers {}
foreach slice [$block getInsts] {
  if {![[$slice getMaster] isBlock]} continue
  foreach iterm [$slice getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[lindex [split [[$iterm getMTerm] getName] _] 0] ni {req wdat rpl}} continue
    # repair may have put repeaters between the register and the pin
    set net [$iterm getNet]
    for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL"} break
      if {[[$driver getMaster] isSequential]} {
        dict set send_registers [$driver getName] 1
        break
      }
      if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
}
set skewed 0
dict for {gate names} $gate_registers {
  set all 1
  foreach name $names {
    set inst [lindex [split $name /] 0]
    if {![dict exists $send_registers $inst] && ![string match $send_slot_pattern $inst]} {
      set all 0
      break
    }
  }
  if {!$all} continue
  for {set count 0} {$count < $send_clock_cells} {incr count} {
    delay_in_front [$gate findITerm CLK] $coarse_cell
  }
  incr skewed
}
foreach name $free_flops {
  set inst [lindex [split $name /] 0]
  if {![dict exists $send_registers $inst]} continue
  for {set count 0} {$count < $send_clock_cells} {incr count} {
    delay_in_front [[$block findInst $inst] findITerm CLK] $coarse_cell
  }
  incr skewed
}
puts "CTS [dict size $send_registers] send registers, $skewed gates and registers clocked $send_clock_cells coarse cells later"
detailed_placement

# FIXED TREE
# The delay cells are weak, so a move of 25 to 50 um by a later legalization adds up to 0.3 ns to a branch that
# was measured as balanced. Every buffer, delay cell and gate of the tree is fixed where the balance measured it.
set fixed 0
set nets [list $port_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate4sd[123])_} $master]} {
      set output [$inst findITerm X]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    $inst setPlacementStatus FIRM
    incr fixed
    if {[$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
}
puts "CTS $fixed clock cells fixed in place"
