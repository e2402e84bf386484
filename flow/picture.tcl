read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and met5 straps, without the rails and stripes.
set width [expr {int($::env(PICTURE_WIDTH))}]
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$die_width / $width}] \
  -display_option {Layers/li1 false} -display_option {Layers/met1 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
