# Top power grid: M8/M9 mesh down to the tiles' M5 pins and the top's rows

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 pairs repeat every 10 um, so a bump site 50 um from the last one
# still falls on a strap of its own net. The keep-out's routing blockages
# keep everything up to M7 out of it, while M8 and M9 cross it.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.544 -pitch 5.4 -offset 1.0 -starts_with POWER
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 1.0 -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 15.2 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10 -offset 15.2 -starts_with POWER

# Vias
# The stock via arrays between M6 and M7 break the V6 spacing rule and those
# between M8 and M9 fail the GDS check, so their cut pitch is set here.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The M6 straps cross each tile's M5 supply pins and drop vias onto them.
define_pdn_grid -macro -name tiles -cells fxc_tile -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid tiles -layers {M5 M6}
