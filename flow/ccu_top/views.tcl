set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stage_dir $::env(STAGE_DIR)

# One corner per session, since a session with several writes the slow clock-to-output into every view.
set corner $::env(CORNER)
read_db $stage_dir/6_final.odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(SLICE_VIEWS)/ccu_slice_$corner.lib

# The views SDC has no port driver, because write_timing_model counts it into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $stage_dir/ccu_top_[lindex [split $corner _] 0].spef
report_parasitic_annotation

# TIMING VIEW
write_timing_model -library_name ccu_top_$corner -cell_name ccu_top $stage_dir/ccu_top_$corner.lib

# ABSTRACT
if {[string match slow_* $corner]} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/ccu_top.lef
}
