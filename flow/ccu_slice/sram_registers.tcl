set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist

# SRAM-SIDE REGISTERS
# The read capture flops and the write registers are placed in the pin channel beside the pin that they serve, and
# held there through global placement. Left free, the timing-driven placer pulled them to the correction logic,
# across their own SRAM or the next one, and global routing then overflowed over the column.
proc is_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

set rows_per_sram 4
set enable_buffer sg13g2_buf_4
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set inst
}]

# Registers on each pin's net, and the write address registers one gate back on the address pins
set owners {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp {^A_(DOUT|DIN|ADDR|WEN)} $pin] || $net eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $sram} continue
      if {[is_flop $inst]} {
        dict lappend owners $inst [list $sram $pin_x]
      } elseif {[string match A_ADDR* $pin]} {
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          foreach source [[$input getNet] getITerms] {
            set flop [$source getInst]
            if {[$source isOutputSignal] && [is_flop $flop] && [string match u_way* [$flop getName]]} {
              dict lappend owners $flop [list $sram $pin_x]
            }
          }
        }
      }
    }
  }
}

# A register that serves more than one SRAM stays free, and the placer puts it between them.
set shared 0
foreach sram $srams {
  set name [$sram getName]
  set sram_box [$sram getBBox]
  set targets {}
  dict for {inst uses} $owners {
    set served [lsort -unique [lmap use $uses {lindex $use 0}]]
    if {[llength $served] > 1} {
      if {$sram eq [lindex $srams 0]} {
        incr shared
      }
      continue
    }
    if {$served eq $sram} {
      dict set targets $inst [lindex $uses 0 1]
    }
  }
  if {[dict size $targets] < 32} {
    error "$name: only [dict size $targets] registers found on its pins"
  }

  # Rows beside the pin edge, nearest first
  set pins_low [expr {[$sram getOrient] eq "R0"}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < [$sram_box xMax]} continue
    if {$pins_low && [$box yMax] <= [$sram_box yMin]} {
      lappend rows [list [expr {[$sram_box yMin] - [$box yMax]}] $row]
    } elseif {!$pins_low && [$box yMin] >= [$sram_box yMax]} {
      lappend rows [list [expr {[$box yMin] - [$sram_box yMax]}] $row]
    }
  }
  set channel_rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  set rows [lrange $channel_rows 0 [expr {$rows_per_sram - 1}]]

  # Spread the registers, in the order of their pins, over the rows
  set order [lsort -integer -stride 2 -index 1 $targets]
  set cursor [lrepeat $rows_per_sram [$sram_box xMin]]
  set index 0
  foreach {inst pin_x} $order {
    set slot [expr {$index % $rows_per_sram}]
    set row [lindex $rows $slot]
    set origin [lindex [$row getOrigin] 0]
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set x [expr {max($pin_x - $width / 2, [lindex $cursor $slot])}]
    set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
    if {$x + $width > [$sram_box xMax] + 100 * $dbu} {
      error "$name: no room for [$inst getName] in the pin channel"
    }
    $inst setOrient [expr {[$row getOrient] eq "R0" ? "R0" : "MX"}]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    lset cursor $slot [expr {$x + $width}]
    lappend preplaced $inst
    incr index
  }
  puts "$name: [dict size $targets] registers placed beside its pins"

  # Memory enable buffer
  # One test-mode inverter drives the memory enable of all four SRAMs, and over the routed column its slew broke the
  # SRAM's pin limit (0.74 ns against 0.595 ns). Each SRAM gets its own buffer in the next row beside the pin.
  set enable_pin [$sram findITerm A_MEN]
  set pin_box [$enable_pin getBBox]
  set row [lindex $channel_rows $rows_per_sram]
  set origin [lindex [$row getOrigin] 0]
  set site [[$row getSite] getWidth]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set x [expr {$origin + (($x - $origin) / $site) * $site}]
  set enable_net [$enable_pin getNet]
  set way [lindex [split $name .] 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $enable_buffer] ${way}_enable_buffer]
  set buffered_net [odb::dbNet_create $block ${way}_enable]
  $enable_pin disconnect
  $enable_pin connect $buffered_net
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm X] connect $buffered_net
  $buffer setOrient [expr {[$row getOrient] eq "R0" ? "R0" : "MX"}]
  $buffer setLocation $x [lindex [$row getOrigin] 1]
  $buffer setPlacementStatus FIRM
  lappend preplaced $buffer
}
puts "$shared registers serve more than one SRAM and are placed freely"
