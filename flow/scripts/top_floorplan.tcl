# Top outline, tile array and keep-out, all derived from the tile's size

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDefUnits]
set tech [$db getTech]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc to_dbu {microns} {
  upvar 1 units units
  return [expr {round($microns * $units)}]
}

proc snap_up {value grid} {
  return [expr {int(ceil(double($value) / $grid)) * $grid}]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

# Tile size
set tile_master [$db findMaster fxc_tile]
if {$tile_master eq "NULL"} {
  utl::error FLW 801 "No LEF view of fxc_tile is loaded."
}
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# Outline
# Tile origins sit on the site and row grid and on the pitch of the tile's pin
# layers (M5 along the south edge, M4 on the sides), because the tile's pins
# lie on its own tracks and must meet the top's. On ASAP7 that grid is
# 0.432 um in x and 2.16 um in y, so a channel comes out at 8.208 um between
# columns and 8.64 um between rows.
set column_grid [lcm $site_width [[$tech findLayer $::env(TOP_SOUTH_PIN_LAYER)] getPitch]]
set row_grid [lcm $row_height [[$tech findLayer $::env(TOP_SIDE_PIN_LAYER)] getPitch]]
set west_width [to_dbu $::env(TOP_WEST_WIDTH)]
set east_width [to_dbu $::env(TOP_EAST_WIDTH)]
set south_height [to_dbu $::env(TOP_SOUTH_HEIGHT)]
set channel [to_dbu $::env(TOP_CHANNEL)]

set column_x {}
set edge $west_width
for {set j 0} {$j < 3} {incr j} {
  set x [snap_up [expr {$edge + $channel}] $column_grid]
  lappend column_x $x
  set edge [expr {$x + $tile_width}]
}
set row_y {}
set edge $south_height
for {set v 0} {$v < 4} {incr v} {
  set y [snap_up [expr {$edge + $channel}] $row_grid]
  lappend row_y $y
  set edge [expr {$y + $tile_height}]
}

set array_east [expr {[lindex $column_x 2] + $tile_width}]
set east_x [snap_up [expr {$array_east + $channel}] $site_width]
set die_width [snap_up [expr {$east_x + $east_width}] $site_width]
set die_height [snap_up [expr {[lindex $row_y 3] + $tile_height}] $row_height]

set aspect [expr {double($die_width) / $die_height}]
if {$aspect < 1.5 || $aspect > 1.7} {
  utl::error FLW 802 [format "Outline %.3f x %.3f um is %.2f:1, outside 1.5 to 1.7." \
    [expr {$die_width / double($units)}] [expr {$die_height / double($units)}] $aspect]
}

# The floorplan step that follows this script takes the outline from these.
# The core fills the die but for two rows along the south edge, where the
# grid's M5 straps would otherwise end too close to the pins.
set die_um [list 0 0 [expr {$die_width / double($units)}] [expr {$die_height / double($units)}]]
set ::env(DIE_AREA) $die_um
set ::env(CORE_AREA) [lreplace $die_um 1 1 [expr {2 * $row_height / double($units)}]]

# Keep-out
# The monitor's corner is two tile outlines in area over the full east
# column width, rounded down to a row so that it never comes out smaller.
set keep_out_area [expr {2.0 * $tile_width * $tile_height}]
set keep_out_height [expr {$keep_out_area / ($die_width - $east_x)}]
set keep_out_y [expr {int(floor(($die_height - $keep_out_height) / $row_height)) * $row_height}]

# Placement stops one row lower and reaches west to the tiles, because that
# row's rail would lie on the keep-out's edge and the channel beside it is
# too narrow for taps.
set blocked_y [expr {$keep_out_y - $row_height}]
odb::dbBlockage_create $block $array_east $blocked_y $die_width $die_height
for {set level 1} {$level <= 7} {incr level} {
  odb::dbObstruction_create $block [$tech findLayer M$level] $east_x $keep_out_y $die_width $die_height
}

puts "Top outline"
puts [format "  tile:      %.3f x %.3f um" [expr {$tile_width / double($units)}] [expr {$tile_height / double($units)}]]
puts [format "  die:       %.3f x %.3f um, %.2f:1" {*}[lrange $die_um 2 3] $aspect]
puts [format "  columns:   x = %s um" [join [lmap x $column_x {format %.3f [expr {$x / double($units)}]}] ", "]]
puts [format "  rows:      y = %s um" [join [lmap y $row_y {format %.3f [expr {$y / double($units)}]}] ", "]]
puts [format "  east:      x = %.3f um" [expr {$east_x / double($units)}]]
puts [format "  keep-out:  %.3f x %.3f um from y = %.3f um, %.0f um2" \
  [expr {($die_width - $east_x) / double($units)}] [expr {($die_height - $keep_out_y) / double($units)}] \
  [expr {$keep_out_y / double($units)}] [expr {($die_width - $east_x) * ($die_height - $keep_out_y) / double($units * $units)}]]

# Tile array
# Row v is victim pair v, row 0 at the south, column 0 at the west.
set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    lappend tiles [$inst getName]
  }
}
if {[llength $tiles] != 12} {
  utl::error FLW 803 "Expected 12 fxc_tile instances, found [llength $tiles]."
}

for {set v 0} {$v < 4} {incr v} {
  for {set j 0} {$j < 3} {incr j} {
    set inst [$block findInst u_tile_r${v}_c${j}]
    if {$inst eq "NULL"} {
      utl::error FLW 804 "No tile instance u_tile_r${v}_c${j}."
    }
    $inst setOrient R0
    $inst setLocation [lindex $column_x $j] [lindex $row_y $v]
    $inst setPlacementStatus FIRM
  }
}
