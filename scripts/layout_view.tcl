# Layout picture view settings


# Fit the picture to about 900 pixels of height
set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getBBox] getDY]]
set resolution [expr {$height / 900.0}]

# Show cells, macros and pins without the supply grid
gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Names" visible true

# Show where standard cells sit, since single cells are below a pixel
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution $resolution $::env(PICTURE_FILE)
puts "layout picture: wrote $::env(PICTURE_FILE) at $resolution um a pixel"
