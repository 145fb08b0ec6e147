# Tile power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and stripes
# Nothing goes above M5. The M5 stripes are the supply pins, and the top
# straps them from M6 and M7. The stripes are centred on the core, so the
# rails run no further past the outer stripes than half a pitch.
set stripe_width 0.12
set stripe_spacing 0.072
set stripe_pitch 5.376
set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]
set pair [expr {2 * $stripe_width + $stripe_spacing}]
set stripes [expr {int(($core_width - $pair) / $stripe_pitch) + 1}]
set offset [expr {($core_width - $pair - ($stripes - 1) * $stripe_pitch) / 2}]

define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $stripe_width -spacing $stripe_spacing \
  -pitch $stripe_pitch -offset $offset -snap_to_grid

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
