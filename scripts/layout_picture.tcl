foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# The display controls exist only while the window is open, so the drawing runs inside it.
proc draw_picture { } {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true

  # The floorplan view draws the upper straps alone, since rails hide the rows. The
  # placement view draws the cells that carry logic, without fill, taps or wires.
  if { $::env(PICTURE_VIEW) == "floorplan" } {
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::env(PICTURE_LAYERS) {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
  } else {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true

  save_image -width 1000 $::env(PICTURE_PNG)
}

gui::show draw_picture false
