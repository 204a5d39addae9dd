source [file dirname [info script]]/common.tcl

# One corner per session, since a session with several writes the slow clock-to-output into every view.
set corner $::env(CORNER)
lassign [dict get $corner_views $corner] cells srams
read_db $stage_dir/6_final.odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$srams.lib
}

# The views SDC has no port driver, because write_timing_model counts it into every arc and the top adds its own.
set ::clock_tree_built 1
set sdc_files [list $stage_dir/views.sdc]
read_constraints
read_spef $stage_dir/${design}_$corner.spef
set_propagated_clock [all_clocks]

# TIMING VIEW
report_clock_latency
write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/${design}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
