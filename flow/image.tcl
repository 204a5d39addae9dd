read_db $::env(STAGE_DIR)/$::env(STAGE).odb
set die [[ord::get_db_block] getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Supply wiring hides the cells at this scale, so only the TopMetal1 straps stay visible.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Misc/Instances/Names" visible false

save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 600 \
  $::env(STAGE_DIR)/$::env(STAGE).png
exit
