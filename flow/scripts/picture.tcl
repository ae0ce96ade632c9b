# ============================================================================
# picture.tcl
# Small placement picture of the current level
# ============================================================================

gui::clear_highlights -1
gui::clear_selections
gui::fit

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Standard cells are below a pixel at this size, so their density is shown
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 0
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4

set width [[[ord::get_db_block] getDieArea] dx]
set pixels [expr {$width > 400000 ? 1400 : 800}]
save_image -width $pixels $::lbs_picture
