# LAYOUT PICTURE
# A database about 800 pixels wide, as the viewer shows it by default. With IMAGE_AREA (x0 y0
# x1 y1 in um) and IMAGE_RESOLUTION (um per pixel), a close-up of that area that shows the
# placed cells only.
read_db $::env(IMAGE_ODB)
if {[info exists ::env(IMAGE_AREA)]} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
} else {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr {$width / 800.0}] $::env(IMAGE_PNG)
}
