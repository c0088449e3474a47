foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# M9 alone: the supply straps and the pads
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] ne "M9" && [$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 800}] {*}$options $::env(IMAGE_PNG)
