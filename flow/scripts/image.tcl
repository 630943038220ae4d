# Layout picture of a placed level

read_db $::env(RESULTS_DIR)/$::env(IMAGE_DATABASE)

# Show cells, memories, pins and blockages, and no layer above M1 so that the straps stay out
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
puts "Wrote $::env(IMAGE_FILE)"
