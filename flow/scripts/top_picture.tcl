# Picture of the top layout from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# save_image needs the GUI, which runs hidden here
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set resolution [expr {$width / 2400.0}]
gui::show "
  gui::fit
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Nets/Signal} visible false
  save_image -resolution $resolution $::env(PICTURE_FILE)
" false
