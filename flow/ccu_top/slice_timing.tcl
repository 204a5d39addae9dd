set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)

# One corner per session, since a session with several writes the slow clock-to-output into every view.
read_db $::env(PORTS_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
# The kit's fast SRAM view is characterized at -55 C, the nearest to the cells' fast corner at -40 C.
set sram_corner [string map {m40C m55C} $corner]
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_* $master]} continue
  set master
}]] {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
# The views must not carry a port driver: write_timing_model would count it into every arc, the top adds its own,
# and on the clock pin it made the slice's insertion 0.33 ns longer than the top's tap gives it (F10's views).
set file [open $::env(SDC)]
set sdc_text [read $file]
close $file
if {[regexp -line {^\s*(?:set_driving_cell|source\s+constraints/).*$} $sdc_text line]} {
  error "$::env(SDC) must hold the slice's constraints inline and no port driver: $line"
}
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# PORT SLEWS
# The top drives the slice's data inputs over its own wires, and the input buffer behind each pin slows with the
# slew it is given (0.43 ns against 0.26 ns for rst_main_n at 0.29 ns, run FL10). The slow view, which times setup,
# takes every data input at input_slew and gives that slew to the pin as its max_transition, which the top's repair
# keeps. The fast view, which times hold, takes them sharp. The clock pin comes from the top's tap buffer, sharp.
set input_slew 0.30
if {$corner eq "slow_1p08V_125C"} {
  set_input_transition $input_slew [all_inputs -no_clocks]
}

# PARASITICS
# A routed slice is read with its own extracted parasitics for this corner and its built clock tree, so the view
# carries the tree's insertion delay. A placed slice gets placement estimates.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
  report_parasitic_annotation -report_unannotated
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ccu_slice_$corner -cell_name ccu_slice $::env(OUT)
if {$corner eq "slow_1p08V_125C"} {
  set file [open $::env(OUT)]
  set view [read $file]
  close $file
  set limited [regsub -all {(\n( *)pin\("(?!clk_main")[^"]+"\) \{\n *direction : input;)} $view \
    "\\1\n\\2  max_transition : $input_slew;" view]
  if {$limited < 100} {
    error "expected a max_transition on every data input of $::env(OUT), set $limited"
  }
  set file [open $::env(OUT) w]
  puts -nonewline $file $view
  close $file
  puts "the slow view limits $limited data inputs to $input_slew ns"
}

# IDEAL CLOCK BEFORE THE TREE
# Without its tree, the slice's clock port and clock gates drive their flops unbuffered, and the view's
# clock insertion (its clock tree path arcs) reads 14 to 23 ns. Those arcs are dropped, so the slice enters
# the top with an ideal clock, as the top's own flops do before their tree is built. The clock pin's load is
# the whole unbuffered net (8.4 pF at the slow corner), which the top's tree builder would try to drive and
# balance against. It takes the input load of the slice's root clock buffer instead.
set clock_net [[[ord::get_db_block] findBTerm clk_main] getNet]
if {[llength [$clock_net getITerms]] > 100} {
  set file [open $::env(OUT)]
  set view [read $file]
  close $file
  set dropped [regsub -all {\n *timing\(\) \{\n *timing_sense : positive_unate;\n *timing_type : (?:min|max)_clock_tree_path;\n(?: *[a-z_]+\(scalar\) \{\n *values\("[-0-9.]+"\);\n *\}\n)+ *\}} $view {} view]
  if {$dropped != 2} {
    error "expected two clock tree path arcs in $::env(OUT), found $dropped"
  }
  set root_load [get_property [get_lib_pins */sg13g2_buf_16/A] capacitance]
  if {![regsub {(pin\("clk_main"\) \{\n *direction : input;\n *clock : true;\n *capacitance : )[0-9.]+;} $view "\\1$root_load;" view]} {
    error "no clock pin load in $::env(OUT)"
  }
  set file [open $::env(OUT) w]
  puts -nonewline $file $view
  close $file
  puts "the slice has no clock tree yet: its view carries an ideal clock"
}

if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)

  # TOPMETAL1 OVER THE SLICE
  # The slice routes its signals on Metal1 to Metal5 and uses TopMetal1 only for its supply straps, which the
  # abstract carries as the VDD and VSS pins. The bloated obstruction on TopMetal1 would take every vertical track
  # over the slices from the top, so it is dropped once the database shows no other shape on that layer.
  set block [ord::get_db_block]
  set top_layer [[ord::get_db_tech] findLayer TopMetal1]
  set foreign {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $top_layer} {
          lappend foreign [$net getName]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      if {[$decoder getLayer] eq $top_layer} {
        lappend foreign [$net getName]
        break
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $top_layer} {
      lappend foreign obstruction
    }
  }
  if {[llength $foreign]} {
    error "the slice has TopMetal1 shapes besides its supply straps: [lrange [lsort -unique $foreign] 0 9]"
  }
  set file [open $::env(LEF)]
  set lef [read $file]
  close $file
  set start [string first "\n  OBS\n" $lef]
  set obstructions [string range $lef $start end]
  if {$start < 0 || ![regsub {\n *LAYER TopMetal1 ;\n(?: *RECT [^\n]*\n)+} $obstructions "\n" obstructions]} {
    error "no TopMetal1 obstruction in $::env(LEF)"
  }
  set file [open $::env(LEF) w]
  puts -nonewline $file [string range $lef 0 $start-1]$obstructions
  close $file
  puts "the abstract leaves TopMetal1 free over the slice but for its supply pins"
}
