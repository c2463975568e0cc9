# ============================================================================
# route_image.tcl
# Picture of a routed DEF, drawn offscreen
# ============================================================================

foreach lef $::env(LEVEL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Offscreen there is no view to fit, so the die is named as the area. At
# 3 um a pixel the picture stays small.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 3.0 $::env(IMAGE_FILE)
puts "route_image: wrote $::env(IMAGE_FILE)"
