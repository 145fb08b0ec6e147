# Placed tile with its clock pin moved to the west edge, which the floorplan check must refuse

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)

set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$height / 2}]] -force_to_die_boundary
write_def $::env(CASE_OUT)
