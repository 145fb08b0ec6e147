# Tile outline held at release 1.1's
#
# The estimate from the netlist is still printed, but the die is the one
# that the tile's abstract gives, so that pins and rows land where they did.

source [file join [file dirname [info script]] tile_floorplan.tcl]

lassign $::env(TILE_DIE_SIZE) die_width die_height
set width [expr {round($die_width * $units)}]
set height [expr {round($die_height * $units)}]
if {$width % $site_dbu || $height % (2 * $row_dbu)} {
  error "TILE_DIE_SIZE $::env(TILE_DIE_SIZE) is not a whole number of sites and of row pairs"
}
set core_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) / double($units * $units)}]
puts [format "  held die:          %.3f x %.3f um, %.1f%% routed estimate" \
  $die_width $die_height [expr {100 * $cell_area * $growth / $core_area}]]

set ::env(DIE_AREA) [list 0 0 [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
set ::env(CORE_AREA) [list [ord::dbu_to_microns $margin_x] [ord::dbu_to_microns $margin_y] \
  [ord::dbu_to_microns [expr {$width - $margin_x}]] [ord::dbu_to_microns [expr {$height - $margin_y}]]]
