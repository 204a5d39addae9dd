set design $::env(DESIGN)
set settings flow/$design/settings.tcl
if {[info exists ::env(SETTINGS)]} {
  set settings $::env(SETTINGS)
}
source $settings
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

if {[info exists ::env(DEF)]} {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  read_def $::env(DEF)
} else {
  read_db $::env(ODB)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {condition text} {
  set ok [uplevel 1 [list expr $condition]]
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Bus bits read from Verilog keep escaped brackets, those read from DEF do not.
proc port {base index} {
  foreach name [list [format {%s\[%d\]} $base $index] [format {%s[%d]} $base $index]] {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  return NULL
}

proc level {layer} {
  return [[$::tech findLayer $layer] getRoutingLevel]
}

# SETTINGS
verdict {$core_utilization == 0.54} "start utilization setting is 0.54 ($core_utilization)"
verdict {$core_aspect == 1.5} "core height is 1.5 times its width in the settings ($core_aspect)"
verdict {$max_routing_layer eq "Metal5"} "signal routing stops at Metal5 ($max_routing_layer)"
verdict {$scan_chains == 4} "four scan chains in the settings ($scan_chains)"
verdict {[level $pin_layer] >= [level Metal2] && [level $pin_layer] <= [level Metal5]} "pins on Metal2 to Metal5 ($pin_layer)"

# UTILIZATION
# The start figure counts the SRAMs and every cell but buffers, which synthesis leaves none of and placement adds.
# Rounding the core up to whole rows and sites lowers it by under half a point and gate sizing at placement raises it
# by about one, so it must read 53.5% to 55.5%. Buffers for ports, fanout and slew bring the placed total higher,
# which may reach 65% and leave room for the clock tree and hold buffers within what routes on Metal2 to Metal5.
set start_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {![string match sg13g2_buf_* [$master getName]]} {
    set start_area [expr {$start_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {100 * $start_area / $core_area}]
set placed [expr {100 * $placed_area / $core_area}]
verdict {$start >= 53.5 && $start <= 55.5} [format "start utilization %.1f%% within 53.5%% to 55.5%%" $start]
verdict {$placed <= 65.0} [format "placed utilization %.1f%% at most 65%%" $placed]
set aspect [expr {double([$core dy]) / [$core dx]}]
verdict {abs($aspect - 1.5) <= 0.01} [format "core %.1f x %.1f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]

# MACROS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list $inst [[$inst getBBox] yMin]]
  }
}
set srams [lmap entry [lsort -integer -decreasing -index 1 $srams] {lindex $entry 0}]
verdict {[llength $srams] == 4} "four SRAMs ([llength $srams])"
if {[llength $srams] == 4} {
  set orients [lmap inst $srams {$inst getOrient}]
  verdict {$orients eq {R0 MX R0 MX}} "SRAMs from north to south are R0 MX R0 MX ($orients)"
  set west [lmap inst $srams {um [expr {[[$inst getBBox] xMin] - [$core xMin]}]}]
  verdict {[tcl::mathfunc::max {*}$west] <= 1.0} "SRAMs against the west core edge (offsets $west um)"
  set gaps {}
  foreach upper [lrange $srams 0 2] lower [lrange $srams 1 3] {
    lappend gaps [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  }
  verdict {[lindex $gaps 0] >= 80 && [lindex $gaps 2] >= 80 && [lindex $gaps 1] <= 2 * $macro_halo + 0.01} \
    "pin channels of at least 80 um, ways 1 and 2 back to back ($gaps)"
  set top_off [um [expr {[$core yMax] - [[[lindex $srams 0] getBBox] yMax]}]]
  set bottom_off [um [expr {[[[lindex $srams 3] getBBox] yMin] - [$core yMin]}]]
  verdict {$top_off <= 1.0 && $bottom_off <= 1.0} [format "column spans the core height (%.2f um and %.2f um short)" $top_off $bottom_off]

  # SRAM-SIDE REGISTERS
  # Every register on a data pin sits in the pin channel, close to that pin.
  foreach inst $srams {
    set pin_edge [expr {[$inst getOrient] eq "R0" ? [[$inst getBBox] yMin] : [[$inst getBBox] yMax]}]
    set count 0
    set farthest 0.0
    foreach iterm [$inst getITerms] {
      if {![regexp {^A_D(OUT|IN)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      # A repair buffer between the pin and its register is looked through.
      set nets [list [$iterm getNet]]
      foreach other [[$iterm getNet] getITerms] {
        if {[string match sg13g2_buf_* [[[$other getInst] getMaster] getName]]} {
          foreach buffer_pin [[$other getInst] getITerms] {
            if {[$buffer_pin getNet] ne "NULL" && [$buffer_pin getNet] ne [$iterm getNet] && [$buffer_pin getSigType] eq "SIGNAL"} {
              lappend nets [$buffer_pin getNet]
            }
          }
        }
      }
      foreach net $nets {
        foreach other [$net getITerms] {
          set flop [$other getInst]
          if {![string match sg13g2_sdf* [[$flop getMaster] getName]] || [[$other getMTerm] getName] ni {D Q}} continue
          set box [$flop getBBox]
          set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)}]
          set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_edge)}]
          set farthest [expr {max($farthest, [um [expr {$dx + $dy}]])}]
          incr count
        }
      }
    }
    verdict {$count == 64 && $farthest <= 80.0} [format "[$inst getName]: %d registers on its data pins, farthest %.1f um" $count $farthest]
  }
}

# PINS
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set off_edge {}
set high_layer {}
set y_of {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend high_layer $name
        }
      }
    }
    continue
  }
  set bbox [$bterm getBBox]
  if {[$bbox xMax] != [$die xMax]} {
    lappend off_edge $name
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [level Metal5]} {
        lappend high_layer $name
      }
    }
  }
  dict set y_of $name [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
}
set supplies [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} || ![llength [$bterm getBPins]]} continue
  $bterm getName
}]
verdict {"VDD" in $supplies && "VSS" in $supplies} "supply pins VDD and VSS present ($supplies)"
verdict {![llength $off_edge]} "every signal port on the east edge ([llength $off_edge] off, first [lrange $off_edge 0 4])"
verdict {![llength $high_layer]} "signal ports on Metal5 or below, supply ports on TopMetal1 ([llength $high_layer] wrong)"

proc span {patterns} {
  set ys {}
  dict for {name y} $::y_of {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend ys $y
        break
      }
    }
  }
  if {![llength $ys]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
set core_side [span {req_* wdat_* rpl_* rsp_* rcl_*}]
set l2_side [span {l2_*}]
set test_side [span {csr_* scan_* test_mode}]
verdict {[llength $core_side] && [lindex $core_side 0] > $middle} "request, PutM data, reply, response and recall pins in the upper half"
verdict {[llength $l2_side] && [lindex $l2_side 1] < $middle} "L2 pins in the lower half"
verdict {[llength $test_side] && [llength $core_side] && [llength $l2_side] && [lindex $test_side 0] > [lindex $l2_side 1] && [lindex $test_side 1] < [lindex $core_side 0]} "register bus and scan pins between the groups"

# ROUTING LAYERS
set max_level [$block getMaxRoutingLayer]
verdict {$max_level == [level Metal5]} "database routing layers end at Metal5 (level $max_level)"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > [level Metal5]} {
      incr high_wires
      break
    }
  }
}
verdict {$high_wires == 0} "no signal wire above Metal5 ($high_wires nets)"

# SCAN CHAINS
# Chains are traced through buffers from each scan_out port back to its scan_in port.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_sdf* [$master getName]]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} [$master getName]]} {
    incr plain
  }
}
verdict {$plain == 0 && [llength $flops] > 0} "every register is a scan flop ([llength $flops] scan, $plain plain)"

set wrong_enable 0
foreach flop $flops {
  if {[source_of [[$flop findITerm SCE] getNet]] ne {port scan_en}} {
    incr wrong_enable
  }
}
verdict {$wrong_enable == 0} "scan_en reaches every scan enable ($wrong_enable not)"

set on_chain {}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set out [port scan_out $chain]
  set length 0
  set head [expr {$out eq "NULL" ? {} : [source_of [$out getNet]]}]
  while {[lindex $head 0] eq "inst"} {
    set flop [lindex $head 1]
    if {[dict exists $on_chain $flop] || ![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
      set head {}
      break
    }
    dict set on_chain $flop $chain
    incr length
    set head [source_of [[$flop findITerm SCD] getNet]]
  }
  set in [port scan_in $chain]
  verdict {$in ne "NULL" && $head eq [list port [$in getName]] && $length > 0} "chain $chain runs from scan_in to scan_out through $length flops"
  lappend lengths $length
}
verdict {[dict size $on_chain] == [llength $flops]} "every scan flop on a chain ([dict size $on_chain] of [llength $flops])"
verdict {[tcl::mathfunc::min {*}$lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains balanced ($lengths)"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
