# ============================================================================
# save_image.tcl
# Picture of a placed DEF, drawn offscreen
# ============================================================================

foreach lef $::env(LEVEL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Offscreen there is no view to fit, so the die is named as the area.
# Cell outlines alone, at 3.6 um a pixel, keep the file under 300 kB.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 3.6 $::env(IMAGE_FILE)
puts "save_image: wrote $::env(IMAGE_FILE)"
