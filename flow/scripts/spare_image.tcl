proc save_spare_image {path} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # spare groups highlighted over the placed logic
  select -type Inst -name spare_* -highlight 0
  gui::clear_selections
  save_image -width 1000 $path
}

read_db $::env(IMAGE_ODB)

# save_image needs the viewer, which runs offscreen without a display
gui::show "save_spare_image $::env(IMAGE_FILE)" false
