# Layout picture: the cells with the placement density heat map, power nets hidden
#
# Run offscreen: QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl,
# with HRQ_ODB naming the database and HRQ_IMAGE the picture to write.

read_db $::env(HRQ_ODB)

# Draw inside the GUI, which batch sessions start offscreen
proc hrq_draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution 0.5 $::env(HRQ_IMAGE)
  puts "layout_picture: wrote $::env(HRQ_IMAGE)"
}
gui::show "hrq_draw" false
