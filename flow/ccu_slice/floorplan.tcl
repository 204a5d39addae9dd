set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# SRAM COLUMN
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
  $inst getName
}]]
if {[llength $srams] != 4} {
  error "expected four directory SRAMs, found [llength $srams]"
}
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# The column spans the core height, so that no free area lies west of an SRAM's back. Logic there joined the pin
# channels across the SRAMs, where Metal2 and Metal4 have no free track. Ways 1 and 2 stand back to back, and the
# rest of the height is shared by the two pin channels.
set core_low [expr {double([$core yMin]) / $dbu}]
set core_high [expr {double([$core yMax]) / $dbu}]
set gap [expr {2 * $macro_halo}]
set channel [expr {floor(($core_high - $core_low - 4 * $sram_height - $gap) / 2 / 0.005) * 0.005}]
if {$channel < 80.0} {
  error "pin channels of $channel um are under 80 um"
}
set west [expr {double([$core xMin]) / $dbu}]
set top $core_high

# Way 0 (R0, pins on its lower edge) sits over way 1 (MX, pins on its upper edge), so both face one channel.
set way_y [list \
  [expr {$top - $sram_height}] \
  [expr {$top - 2 * $sram_height - $channel}] \
  [expr {$top - 3 * $sram_height - $channel - $gap}] \
  [expr {$top - 4 * $sram_height - 2 * $channel - $gap}]]
foreach name $srams y $way_y orient {R0 MX R0 MX} {
  place_macro -macro_name $name -location [list $west $y] -orientation $orient
}
puts [format "SRAM column: pin channels of %.2f um, ways 1 and 2 %.2f um apart" $channel $gap]

# PINS
# Every port is on the east edge, which faces the spine. Each group is spread evenly over its own band.
set east [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_middle [expr {$die_top / 2}]
set edge_margin 20.0
set track 0.42

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

suppress_message PPL 70

proc place_band {names y_high y_low} {
  global east track pin_layer
  set step [expr {($y_high - $y_low) / [llength $names]}]
  set i 0
  foreach name $names {
    set y [expr {round(($y_high - ($i + 0.5) * $step) / $track) * $track}]
    place_pin -pin_name $name -layer $pin_layer -location [list $east $y] -pin_size {0.8 0.2} -force_to_die_boundary
    incr i
  }
}

set core_side [ports_of {req_* wdat_* rpl_* rsp_valid rsp_ready rsp_core* rsp_modified rsp_id* rsp_data* rsp_last rsp_ack_* rcl_*}]
set middle_side [ports_of {csr_* clk_main rst_main_n scan_en test_mode scan_in* scan_out*}]
set l2_side [ports_of {l2_req_* l2_rsp_*}]
set placed [llength [concat $core_side $middle_side $l2_side]]
if {$placed != [llength [$block getBTerms]]} {
  error "pin groups hold $placed of [llength [$block getBTerms]] ports"
}

set band [expr {[llength $middle_side] * 2.0}]
place_band $core_side [expr {$die_top - $edge_margin}] [expr {$die_middle + $band / 2}]
place_band $middle_side [expr {$die_middle + $band / 2}] [expr {$die_middle - $band / 2}]
place_band $l2_side [expr {$die_middle - $band / 2}] $edge_margin
