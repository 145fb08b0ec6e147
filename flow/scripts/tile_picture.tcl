# Picture of a tile layout from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# save_image needs the GUI, which runs hidden here
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 800.0}]
gui::show "
  gui::fit
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  save_image -resolution $resolution $::env(PICTURE_FILE)
" false
