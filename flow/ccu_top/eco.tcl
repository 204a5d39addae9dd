source [file dirname [file dirname [file normalize [info script]]]]/common.tcl

# ROUNDS
# Each round reads the routed result of the one before it (ECO_IN) and writes its own (ECO_OUT).
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "8_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "9_eco"}]
# The last round (ECO_MODE=clock) adds clock pads and hold repair only, see CLOCK PADS.
set clock_round [expr {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "clock"}]
read_db $stage_dir/$eco_in.odb

# PARASITICS
# Extraction rewrites every wire of the block in tree order (odb::orderWires), and the router misreads such wires.
# It takes a turn into an off-grid pin for one diagonal (DRT-1010) and puts the run after a second via of a path on
# the wrong layer, which breaks the nets' connectivity. The routed database is therefore extracted in a session of
# its own (ECO_STEP=extract), which writes the SPEF files and nothing else.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $stage_dir/${eco_out}_routed.spef
  set file [open $stage_dir/${eco_out}_routed.spef]
  set nominal [read $file]
  close $file
  dict for {corner scale} $rc_spread {
    if {$corner ni {slow fast}} continue
    set file [open $stage_dir/${eco_out}_routed_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $file
  }
  exit
}

source $flow_dir/ccu_top/corners.tcl
set ::clock_tree_built 1
read_constraints
set_max_transition $max_transition [current_design]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/${eco_out}_routed_$corner.spef
}
# read_spef sets no parasitics source for the resizer, which then repaired on wire load models and saw no setup
# violation. Nets that the repair changes are estimated on the incremental global routes.
est::set_parasitics_src detailed_routing

puts "before the ECO"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -digits 3 > $stage_dir/${eco_out}_setup_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $stage_dir/${eco_out}_hold_before.rpt

# ROUTED STATE
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set text {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend text [$decoder getPoint]
    } elseif {$op != $odb::dbWireDecoder_RULE} {
      lappend text $op
    }
  }
  return $text
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  dict set routed_pins [$net getName] [net_pins $net]
}

# NETS IN VIOLATIONS
# Every signal net named in the previous router's DRC report loses its wires and gets a new global route in the
# incremental session. Limiting a round to Metal2 to Metal5 instead stopped OpenROAD in the setup repair that follows
# the start of the incremental global route (an assertion in std::vector::operator[], run TE15).
set drc_nets [dict create]
set drc_report $stage_dir/${eco_in}_drc.rpt
if {![file exists $drc_report]} {
  error "no DRC report of $eco_in: $drc_report"
}
set file [open $drc_report]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set drc_nets [$net getName] 1
    }
  }
}
close $file
puts "ECO nets in violations of $eco_in: [dict size $drc_nets], [lrange [dict keys $drc_nets] 0 9]"

# TOPMETAL1 OVER THE SLICES
# TD11 ended with five shorts on TopMetal1 that fifty further iterations kept, and two ECO rounds that routed the
# nets again brought the same shorts back (TE16, TE17). Each net came out of the channel between two slices, ran up
# TopMetal1 over the slice and crossed one of the slice's supply straps, since the slice's obstruction holds only
# Metal1 to Metal5 and its TopMetal1 is open between the straps. While a round routes, each slice is therefore
# covered by an obstruction on TopMetal1, and every net with a TopMetal1 wire over a slice is routed again with the
# nets in violations. The obstructions serve the router only and are taken out before the database is written.
source $flow_dir/ccu_top/wire_over.tcl
set keepout_layer [[ord::get_db_tech] findLayer TopMetal1]
set keepout_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [wire_over $net TopMetal1 $keepout_boxes]} {
    dict set drc_nets [$net getName] 1
    lappend keepout_nets [$net getName]
  }
}
set keepouts [lmap box $keepout_boxes { odb::dbObstruction_create $block $keepout_layer {*}$box }]
puts "ECO nets on TopMetal1 over a slice, routed again: [llength $keepout_nets], $keepout_nets"
set_routing_layers -signal Metal2-$max_routing_layer -clock Metal2-$max_routing_layer
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# A net is touched when its pins changed or a cell on it is new, resized or moved: it loses its wires and is routed
# again, and until then its parasitics are estimated on its Steiner tree.
proc net_touched {net} {
  set name [$net getName]
  if {![dict exists $::routed_pins $name] || [dict get $::routed_pins $name] ne [net_pins $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $::routed_cells [$inst getName]] || [dict get $::routed_cells [$inst getName]] ne $cell} {
      return 1
    }
  }
  return 0
}
proc estimate_changed_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [net_touched $net]} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
      incr count
    }
  }
  return $count
}

# REPAIR
# Gates are sized and pins swapped, and hold buffers and the driver buffers below are the only new cells. Buffer
# removal and cloning are left out, since they change nets that the repair cannot judge before they are routed.
# repair_design is not run, as in the slice's ECO, where it stopped building a tree from the stored guides (RSZ-0074).
if {!$clock_round} {
  repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
}

# DRIVER BUFFERS
# Sizing alone left TE5 at -0.29 ns on its estimates (-0.30 ns in sign-off's ST9), where logic gates at their
# largest size drove long routed wires: on the worst path sg13g2_nand2_2 _064585_ took 0.91 ns for 167 fF and
# sg13g2_nand3_1 _065796_ 1.49 ns. The resizer's own buffering cannot serve a routed net here: it builds its
# trees from the global routes, which do not reach every pin of a routed net (RSZ-0074, run TE6). On the paths
# that miss, each logic gate whose stage takes more than eco_drive_delay and whose net spans more than eco_drive_span
# therefore gets a buffer beside it that takes over every load of its net. The new cell is legalized with the other
# changes, and both nets are estimated on their Steiner trees and routed again.
set drive_master [[ord::get_db] findMaster $eco_drive_cell]
proc net_span {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}]
}
set drivers [dict create]
set drive_ends {}
if {!$clock_round} {
  set drive_ends [find_timing_paths -path_delay max -group_path_count $eco_drive_paths -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
}
foreach path_end $drive_ends {
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$arrival - $previous > $eco_drive_delay && ![regexp {^sg13g2_(buf|inv|dly|sdf|df|lgcp|slgcp)} $cell]
          && $net ne "NULL" && ![$net isSpecial] && [net_span $net] > $eco_drive_span} {
        dict set drivers [get_full_name $pin] [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] $net]
      }
    }
    set previous $arrival
  }
}
# A later round numbers its buffers on from the earlier rounds' ones.
set drive_buffers {}
set drive_index 0
dict for {name driver} $drivers {
  lassign $driver inst net
  while {[$block findInst eco_drive_$drive_index] ne "NULL" || [$block findNet eco_drive_net_$drive_index] ne "NULL"} {
    incr drive_index
  }
  set buffer [odb::dbInst_create $block $drive_master eco_drive_$drive_index]
  set load_net [odb::dbNet_create $block eco_drive_net_$drive_index]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $load_net
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend drive_buffers [$buffer getName]
}
puts "ECO driver buffers: [llength $drive_buffers] on the paths under $eco_setup_margin ns"
estimate_changed_nets
report_worst_slack -max

# CLOCK PADS
# Sizing and driver buffers cannot give back clock skew. TF13 ended at -0.144 ns into core2_req_ready, which the
# order queue of slice 0 reaches from a register clocked 0.64 ns later (3.972 against 3.331 ns at the slow corner),
# while the paths that start at core2_req_ready had 2.35 ns to spare and its inputs 0.355 ns of hold. A register
# whose data input still misses setup here, and whose own output paths keep eco_clock_pad_setup, therefore takes its
# clock later through a cell in front of its clock pin (useful skew): the first of eco_clock_pads whose hold need
# the least hold slack of the register's inputs covers. The hold repair below then judges the new skew, in shift
# mode too. A register on a port path moves against the mean of the port registers, which sign-off's port skew
# check bounds.
# The sizing rounds judge these registers on their estimates, which read TF15's worst paths as met: the repair had
# sized cells beside them and estimated their nets on Steiner trees, and the routed nets came out up to 0.1 ns
# slower. The clock round therefore sizes nothing and pads every register under eco_clock_round_slack on the
# routed reading. It judges hold at the data and reset inputs only, since the scan input has several ns of setup
# in shift mode and the hold repair below pads it where it needs to.
set clock_pads {}
set clock_pad_index 0
# The end pins are all read from the paths' last points first: a slack query below updates the timing and leaves
# the remaining path ends dangling, and get_property on them then stops OpenROAD (sta::PathExpanded::expand).
set clock_pad_ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $eco_drive_paths -endpoint_path_count 1 \
    -slack_max [expr {$clock_round ? $eco_clock_round_slack : 0.0}]] {
  lappend clock_pad_ends [get_full_name [get_property [lindex [get_property $path_end points] end] pin]]
}
foreach name $clock_pad_ends {
  if {![string match */D $name]} continue
  set endpoint [get_pins [string map {[ \\[ ] \\]} $name]]
  set cell [get_cells -of_objects $endpoint]
  if {![regexp {^sg13g2_s?df} [get_property $cell ref_name]]} continue
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  set output_slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set output_slack [expr {min($output_slack, [get_property $pin slack_max])}]
  }
  set hold_slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $pin] eq [get_full_name $clock_pin]} continue
    if {$clock_round && [get_property $pin name] in {SCD SCE}} continue
    set hold_slack [expr {min($hold_slack, [get_property $pin slack_min])}]
  }
  set pad_cell ""
  foreach {candidate need} $eco_clock_pads {
    if {$hold_slack >= $need} {
      set pad_cell $candidate
      break
    }
  }
  puts [format "ECO clock pad candidate %s: setup %.3f ns, output paths %.3f ns, input hold %.3f ns, pad %s" \
    [get_full_name $cell] [get_property $endpoint slack_max] $output_slack $hold_slack \
    [expr {$pad_cell eq "" || $output_slack < $eco_clock_pad_setup ? "none" : $pad_cell}]]
  if {$pad_cell eq "" || $output_slack < $eco_clock_pad_setup} continue
  set iterm [sta::sta_to_db_pin $clock_pin]
  set net [$iterm getNet]
  while {[$block findInst eco_clock_$clock_pad_index] ne "NULL" || [$block findNet eco_clock_net_$clock_pad_index] ne "NULL"} {
    incr clock_pad_index
  }
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] eco_clock_$clock_pad_index]
  set pad_net [odb::dbNet_create $block eco_clock_net_$clock_pad_index]
  $pad_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $pad_net
  [$pad findITerm A] connect $net
  [$pad findITerm X] connect $pad_net
  set box [$iterm getBBox]
  $pad setLocation [$box xCenter] [$box yCenter]
  $pad setPlacementStatus PLACED
  lappend clock_pads [$pad getName]
}
puts "ECO clock pads: [llength $clock_pads] on registers that miss setup"
# The estimator is set up by the session's first repair that changes something, and estimating a net before that
# stops OpenROAD (a segmentation fault in est::EstimateParasitics::computeAverageCutResistance). In the clock round
# the pads' nets, a few um long, are therefore first estimated after the hold repair.
if {!$clock_round} {
  estimate_changed_nets
  report_worst_slack -max
}

unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin

# HOLD PADS
# The resizer's hold repair can leave a path under the margin untouched: in TE13 it put no buffer anywhere, and
# l2b0_rsp_data[48] into u_bank_port0.u_response_queue.entry[49] stayed at -0.004 ns with 1.06 ns of setup slack
# (-0.022 ns flat in FL10, whose mean clock arrival, the reference of the port delays, is 0.019 ns earlier at the
# fast corner). Each endpoint still under the margin gets a delay cell in front of its pin, the first of
# eco_hold_pads whose setup slack need the endpoint's setup slack covers. The pad is put beside the pin, and it is
# legalized and routed with the other changes.
set hold_pads {}
set pad_index 0
# The endpoints are read from a report, since get_property on a min path end of this session stops OpenROAD
# (an assertion in sta::Properties::getProperty).
sta::redirect_string_begin
report_checks -path_delay min -group_path_count $eco_hold_pad_paths -endpoint_path_count 1 -slack_max $hold_margin \
  -format end
set hold_report [sta::redirect_string_end]
set hold_pins {}
foreach line [split $hold_report "\n"] {
  if {[regexp {^(\S+/\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+} $line -> name]} {
    lappend hold_pins $name
  }
}
foreach name [lsort -unique $hold_pins] {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "hold pads: no single pin named $name"
  }
  set setup [get_property $pin slack_max]
  set pad_cell ""
  foreach {cell need} $eco_hold_pads {
    if {$setup >= $need} {
      set pad_cell $cell
      break
    }
  }
  if {$pad_cell eq "" || [get_property $pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  while {[$block findInst eco_hold_$pad_index] ne "NULL" || [$block findNet eco_hold_net_$pad_index] ne "NULL"} {
    incr pad_index
  }
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] eco_hold_$pad_index]
  set pad_net [odb::dbNet_create $block eco_hold_net_$pad_index]
  $iterm disconnect
  $iterm connect $pad_net
  [$pad findITerm A] connect $net
  [$pad findITerm X] connect $pad_net
  set box [$iterm getBBox]
  $pad setLocation [$box xCenter] [$box yCenter]
  $pad setPlacementStatus PLACED
  lappend hold_pads [$pad getName]
}
puts "ECO hold pads: [llength $hold_pads] on the paths under $hold_margin ns"
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The routed source leaves the repair's new nets without parasitics, and a hold buffer of the slice's ECO (run E3)
# was judged as if it had no wire. Every touched net is therefore estimated on its Steiner tree, and setup is
# repaired once more on those estimates.
estimate_changed_nets
puts "after the repair, new wires estimated"
report_worst_slack -max
report_worst_slack -min
if {!$clock_round} {
  repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning
}

# ELECTRICAL
# Without repair_design, a driver that the routed wires put over its capacitance or slew limit would stay there
# (an output port buffer at 301 fF against 300 fF in run ST7). Each such driver takes the next drive strength of
# its family, up to three steps.
set electrical_sized {}
proc repair_electrical {} {
 global block stage_dir eco_out electrical_sized
 for {set step 0} {$step < 3} {incr step} {
  report_check_types -max_slew -max_capacitance -violators > $stage_dir/${eco_out}_electrical.rpt
  set file [open $stage_dir/${eco_out}_electrical.rpt]
  set sized 0
  set sized_now {}
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> name pin]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    # a slow input is mended at the driver of its net
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set name [$inst getName]
    }
    if {[dict exists $sized_now $name]} continue
    dict set sized_now $name 1
    if {![regexp {^(sg13g2_\w+)_(\d+)$} [[$inst getMaster] getName] -> family drive]} continue
    foreach stronger {2 4 8 16} {
      if {$stronger > $drive && [[ord::get_db] findMaster ${family}_$stronger] ne "NULL"} {
        if {![dict exists $electrical_sized $name]} {
          dict set electrical_sized $name [[$inst getMaster] getName]
        }
        replace_cell $name ${family}_$stronger
        incr sized
        break
      }
    }
  }
  close $file
  puts "ECO electrical round $step: $sized drivers sized up"
  if {!$sized} break
 }
}
repair_electrical

# PLACEMENT OF THE CHANGES
# Every cell that kept its master is locked while the new and resized cells are legalized, so no routed cell moves.
proc lock_unchanged {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::routed_cells $name]
        && [lindex [dict get $::routed_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
set locked [lock_unchanged]

# A driver sized up for its slew can find no free site among the locked cells (DPL-0036 in a 50 um channel between
# slices, run TE3). The cells within eco_unlock_reach of every such driver and of every driver buffer are then
# freed, and their nets are routed again too. Should that fail as well, the electrical sizing is taken back.
if {[catch {detailed_placement} message]} {
  set reach [expr {$eco_unlock_reach * $dbu}]
  set centres [lmap name [concat [dict keys $electrical_sized] $drive_buffers $clock_pads $hold_pads] { [$block findInst $name] getLocation }]
  set freed 0
  foreach inst $locked {
    lassign [$inst getLocation] x y
    foreach centre $centres {
      if {abs($x - [lindex $centre 0]) < $reach && abs($y - [lindex $centre 1]) < $reach} {
        $inst setPlacementStatus PLACED
        incr freed
        break
      }
    }
  }
  puts "ECO legalization failed ($message), $freed cells near the sized drivers freed"
  if {[catch {detailed_placement} message]} {
    puts "ECO legalization failed again ($message), [dict size $electrical_sized] electrical sizings taken back"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    dict for {name master} $electrical_sized {
      replace_cell $name $master
    }
    set locked [lock_unchanged]
    detailed_placement
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# SETUP AFTER LEGALIZATION
# In TE7 the repair ended at +0.030 ns on its estimates and the routed layout read -0.180 ns (TF9). The electrical
# sizing and the legalization came after the last timing repair (legalization moved cells by up to 95 um), so every
# net that is touched by then is estimated again, setup is repaired once more to the margin by sizing, and the sized
# cells are legalized with every other cell locked as before. In TE8 this round found little to mend (+0.074 ns
# before legalization, +0.07 after it): most of the loss is between the Steiner estimates and the routed wires
# (a mux driving a wire buffer sized from buf_4 to buf_8 saw 19 % more capacitance once routed in TF9), which the
# margin covers.
puts "ECO nets estimated after legalization: [estimate_changed_nets]"
report_worst_slack -max
if {!$clock_round} {
  repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning
}
repair_electrical
set locked [lock_unchanged]
if {[catch {detailed_placement} message]} {
  set reach [expr {$eco_unlock_reach * $dbu}]
  set centres {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name] || [lindex [dict get $routed_cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend centres [$inst getLocation]
    }
  }
  set freed 0
  foreach inst $locked {
    lassign [$inst getLocation] x y
    foreach centre $centres {
      if {abs($x - [lindex $centre 0]) < $reach && abs($y - [lindex $centre 1]) < $reach} {
        $inst setPlacementStatus PLACED
        incr freed
        break
      }
    }
  }
  puts "ECO second legalization failed ($message), $freed cells near the new and sized cells freed"
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO nets estimated after the second legalization: [estimate_changed_nets]"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -digits 3 > $stage_dir/${eco_out}_setup_after.rpt

check_placement -verbose
global_connect

# NETS ROUTED AGAIN
# A net loses its wires when a cell on it is new, resized or moved, or when its pins changed, or when the previous
# router left it in a violation (see NETS IN VIOLATIONS).
set changed {}
set kept [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[net_touched $net] || [dict exists $drc_nets $name]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } else {
    dict set kept $name [wire_text $net]
  }
}
puts "ECO nets routed again: [llength $changed], [lrange $changed 0 19]"

global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/${eco_out}_congestion.rpt

# MISREAD WIRES
# The router reads a stored wire run by run. It ends a straight run only at a plain point, never at one with an
# extension, and after a via it takes the layer from the opening of the path rather than from the via before. Its
# own wires, one segment or via to a path, meet neither case, and any net that does stops the stage here.
proc straight_run {run} {
  if {[llength $run] < 3} {
    return 1
  }
  lassign [lindex $run 0] x0 y0
  lassign [lindex $run end] x1 y1
  if {$x0 == $x1} {
    set along 1
  } elseif {$y0 == $y1} {
    set along 0
  } else {
    return 0
  }
  set across [expr {1 - $along}]
  set sign [expr {[lindex $run end $along] >= [lindex $run 0 $along] ? 1 : -1}]
  set last [lindex $run 0 $along]
  foreach point [lrange $run 1 end] {
    if {[lindex $point $across] != [lindex $run 0 $across] || ([lindex $point $along] - $last) * $sign < 0} {
      return 0
    }
    set last [lindex $point $along]
  }
  return 1
}

set decoder [odb::dbWireDecoder]
set misread {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  set run {}
  set wrong_layer 0
  set good 1
  while {$good} {
    set op [$decoder next]
    if {$op <= $odb::dbWireDecoder_VWIRE} {
      set good [straight_run $run]
      set run {}
      set path_layer [$decoder getLayer]
      set layer $path_layer
      set wrong_layer 0
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$wrong_layer} {
        set good 0
      }
      if {$op == $odb::dbWireDecoder_POINT && [llength $run] >= 2} {
        set begin_x [lindex $run 0 0]
        set end_x [lindex $run end 0]
        if {($begin_x == $end_x) != ($end_x == [lindex $point 0])} {
          set good [expr {$good && [straight_run $run]}]
          set run [lrange $run end end]
        }
      }
      lappend run $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set good [straight_run $run]
      set run [lrange $run end end]
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      set read [expr {$path_layer eq $top ? $bottom : $top}]
      set layer [expr {$layer eq $top ? $bottom : $top}]
      if {$read ne $layer} {
        set wrong_layer 1
      }
    } elseif {$op == $odb::dbWireDecoder_END_DECODE} {
      set good [expr {$good && [straight_run $run]}]
      break
    }
  }
  if {!$good} {
    lappend misread [$net getName]
  }
}
puts "ECO nets whose wires the router would misread: [llength $misread]"
if {[llength $misread]} {
  error "the router would misread the wires of [llength $misread] nets, first [lrange $misread 0 9]"
}

# NON-DEFAULT RULES
# Read back against their clock rules, the router's own clock wires showed spacing markers at the clock buffers'
# pins in the slice's ECO (run E2), and it rerouted nearly every net that carries a rule. The rule of every net whose
# wires are kept is lifted while the router runs and put back afterwards. Their wires come back without the rule
# records, which changes no shape only where a rule keeps the default widths, as the slice's clock rules do.
set lifted [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    dict set lifted [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}

# DETAILED ROUTE
# As in the route stage, the router runs alone on the machine and takes more threads.
set_thread_count 12

# Two diode rounds of the route stage left six nets over the antenna ratio (ST1), so up to eco_antenna_rounds more
# run after the repair.
set route_options [list -output_drc $stage_dir/${eco_out}_drc.rpt -verbose 1]
detailed_route {*}$route_options
puts "ECO nets over the antenna ratio: [check_antennas]"
# The diodes' incremental global route runs with congestion allowed, as the round's own did: on a layout whose global
# route kept overflows (TG17) it otherwise marks the guides congested, and the router refuses them (DRT-0352, TE20).
for {set round 1} {$round <= $eco_antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -ratio_margin 10 -allow_congestion
  detailed_route {*}$route_options
}
set left [check_antennas -report_file $stage_dir/${eco_out}_antennas.rpt]
puts "ECO nets over the antenna ratio after $eco_antenna_rounds rounds: $left"

dict for {name rule} $lifted {
  [$block findNet $name] setNonDefaultRule $rule
}

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# CHECKS
if {![design_is_routed -verbose]} {
  error "the top has unrouted nets after the ECO"
}
check_placement -verbose
set rerouted [dict keys [dict filter $kept script {name text} {
  expr {[wire_text [$block findNet $name]] ne $text}
}]]
puts "ECO kept nets that the router changed: [llength $rerouted] of [dict size $kept], [lrange $rerouted 0 9]"
report_design_area

write_db $stage_dir/$eco_out.odb
