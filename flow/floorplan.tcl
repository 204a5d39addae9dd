source [file dirname [info script]]/common.tcl

load_design
read_verilog $stage_dir/1_synth.v
link_design $design
read_constraints
check_constrained

# CORE SIZE
# Flops count at the area of their scan twins, since scan goes in after the core is fixed.
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set site_width 0.48
set row_height 3.78
set core_area [expr {$area / $core_utilization}]
set core_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
puts [format "core %.2f x %.2f um for %.0f um2 of cells and macros" $core_width $core_height $area]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Tracks on the cells' own grid rather than the LEF pitches, so pins on Metal1 to Metal5 line up with them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS, KEEP-OUTS AND PINS
source $flow_dir/$design/floorplan.tcl

# MACRO CHECKS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    error "macro $name is not placed and fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
}
puts "[llength $macros] macros placed legally"

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
report_design_area
write_db $stage_dir/2_floorplan.odb
