# Placed slice picture

gui::clear_highlights -1
gui::clear_selections
gui::fit

# Show cells, SRAMs, pins and keep-outs without wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set picture $::env(REPORTS_DIR)/slice_place.png
save_image -width 360 $picture

# Reduce the palette, which keeps the picture near 50 KB
exec convert $picture -colors 8 $picture
puts "Wrote $picture"
