# Tile outline from the scan netlist's cell area

set block [ord::get_db_block]
set units [$block getDefUnits]
set db [ord::get_db]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}

# Scan netlist area
# Flops are still plain here, so each one is counted at the area of the scan
# flop that will replace it, with an inverter where the plain flop has Q.
set cell_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[regexp {^DFF([HL])(QN?)x([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge output drive suffix]} {
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($units * $units)}]
    if {$output eq "Q"} {
      set inverter [$db findMaster INVx1_$suffix]
      set area [expr {$area + [$inverter getWidth] * [$inverter getHeight] / double($units * $units)}]
    }
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}

# Outline
# The core keeps one row clear at the bottom and top and ten sites at each
# side, so the rails stay inside the die and the rows start on the tracks'
# own grid. The die is twice as wide as it is high, and so is the core.
set growth $::env(TILE_GROWTH)
set utilization $::env(TILE_UTILIZATION)
set aspect $::env(TILE_ASPECT)
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set margin_x [expr {10 * $site_dbu}]
set margin_y $row_dbu
set core_target [expr {$cell_area * $growth / $utilization}]

set height [expr {2 * $margin_y + sqrt($core_target / $aspect) * $units}]
set height [expr {int(ceil($height / (2.0 * $row_dbu))) * 2 * $row_dbu}]
set width [expr {int(ceil($aspect * $height / double($site_dbu))) * $site_dbu}]
set core_width [expr {$width - 2 * $margin_x}]
set core_height [expr {$height - 2 * $margin_y}]
set core_area [expr {$core_width * $core_height / double($units * $units)}]

puts "Tile outline"
puts [format "  scan netlist:      %d cells, %d flops counted as scan flops, %.1f um2" $cell_count $flop_count $cell_area]
puts [format "  routed estimate:   %.1f um2 (x %.2f)" [expr {$cell_area * $growth}] $growth]
puts [format "  core needed:       %.1f um2 (at %.0f%% utilization)" $core_target [expr {100 * $utilization}]]
puts [format "  die:               %.3f x %.3f um" [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
puts [format "  core:              %.3f x %.3f um, %.1f um2, %d rows of %d sites" \
  [ord::dbu_to_microns $core_width] [ord::dbu_to_microns $core_height] $core_area \
  [expr {$core_height / $row_dbu}] [expr {$core_width / $site_dbu}]]
puts [format "  utilization:       %.1f%% at the start, %.1f%% routed estimate" \
  [expr {100 * $cell_area / $core_area}] [expr {100 * $cell_area * $growth / $core_area}]]

set ::env(DIE_AREA) [list 0 0 [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
set ::env(CORE_AREA) [list [ord::dbu_to_microns $margin_x] [ord::dbu_to_microns $margin_y] \
  [ord::dbu_to_microns [expr {$width - $margin_x}]] [ord::dbu_to_microns [expr {$height - $margin_y}]]]
