# LAYOUT PICTURE
# A database about 800 pixels wide, as the viewer shows it by default.
read_db $::env(IMAGE_ODB)
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 800.0}] $::env(IMAGE_PNG)
