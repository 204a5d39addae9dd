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
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ccu_slice_$corner -cell_name ccu_slice $::env(OUT)

# IDEAL CLOCK BEFORE THE TREE
# Without its tree, the slice's clock port and clock gates drive their flops unbuffered, and the view's
# clock insertion (its clock tree path arcs) reads 14 to 23 ns. Those arcs are dropped, so the slice enters
# the top with an ideal clock, as the top's own flops do before their tree is built.
set clock_net [[[ord::get_db_block] findBTerm clk_main] getNet]
if {[llength [$clock_net getITerms]] > 100} {
  set file [open $::env(OUT)]
  set view [read $file]
  close $file
  set dropped [regsub -all {\n *timing\(\) \{\n *timing_sense : positive_unate;\n *timing_type : (?:min|max)_clock_tree_path;\n(?: *[a-z_]+\(scalar\) \{\n *values\("[-0-9.]+"\);\n *\}\n)+ *\}} $view {} view]
  if {$dropped != 2} {
    error "expected two clock tree path arcs in $::env(OUT), found $dropped"
  }
  set file [open $::env(OUT) w]
  puts -nonewline $file $view
  close $file
  puts "the slice has no clock tree yet: its view carries an ideal clock"
}

if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
