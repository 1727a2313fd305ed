proc save_route_image {path} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/*" visible true

  # M8 and M9 straps would hide the signal wiring below them
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Layers/V7" visible false
  gui::set_display_controls "Layers/V8" visible false
  save_image -width 1600 $path
}

read_db $::env(IMAGE_ODB)

# save_image needs the viewer, which runs offscreen without a display
gui::show "save_route_image $::env(IMAGE_FILE)" false
