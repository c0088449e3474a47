foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros without the supply grid. Cells smaller than a pixel are
# not drawn, so a wide die is drawn at a quarter micron a pixel and scaled
# down afterwards.
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
save_image -resolution [expr {min($width / 800, 0.25)}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE_PNG)
