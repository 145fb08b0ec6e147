# Top outline, keep-out and tile array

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

# Outline and keep-out
# Both were fixed when the RTL was first frozen and stay as they are: the die,
# and the monitor's corner in the north-east, which the east units' column
# shares in width.
proc snap_down {value grid} {
  return [expr {int(floor(double($value) / $grid)) * $grid}]
}

lassign $::env(TOP_DIE_SIZE) die_x die_y
lassign $::env(TOP_KEEPOUT) keep_out_x keep_out_y
set die_width [to_dbu $die_x]
set die_height [to_dbu $die_y]
set east_x [to_dbu $keep_out_x]
set keep_out_y [to_dbu $keep_out_y]
if {$die_width % $site_width || $east_x % $site_width || $die_height % $row_height || $keep_out_y % $row_height} {
  utl::error FLW 802 "TOP_DIE_SIZE and TOP_KEEPOUT must lie on the site and row grid."
}

# Tile array
# Tile origins sit on the site and row grid and on the pitch of the tile's pin
# layers (M5 along the south edge, M4 on the sides), because the tile's pins
# lie on its own tracks and must meet the top's. On ASAP7 that grid is
# 0.432 um in x and 2.16 um in y. The array is packed against the east
# column and the north edge with channels of TOP_CHANNEL or a grid step more,
# and the west column and south strip take the rest of the die.
set column_grid [lcm $site_width [[$tech findLayer $::env(TOP_SOUTH_PIN_LAYER)] getPitch]]
set row_grid [lcm $row_height [[$tech findLayer $::env(TOP_SIDE_PIN_LAYER)] getPitch]]
set channel [to_dbu $::env(TOP_CHANNEL)]

set column_x {}
set edge $east_x
for {set j 2} {$j >= 0} {incr j -1} {
  set x [snap_down [expr {$edge - $channel - $tile_width}] $column_grid]
  set column_x [linsert $column_x 0 $x]
  set edge $x
}
set row_y {}
set edge [expr {$die_height + $channel}]
for {set v 3} {$v >= 0} {incr v -1} {
  set y [snap_down [expr {$edge - $channel - $tile_height}] $row_grid]
  set row_y [linsert $row_y 0 $y]
  set edge $y
}
set array_east [expr {[lindex $column_x 2] + $tile_width}]
set west_width [expr {[lindex $column_x 0] - $channel}]
set south_height [expr {[lindex $row_y 0] - $channel}]

# The floorplan step that follows this script takes the outline from these.
# The core fills the die but for two rows along the south edge, where the
# grid's M5 straps would otherwise end too close to the pins.
set die_um [list 0 0 [expr {$die_width / double($units)}] [expr {$die_height / double($units)}]]
set ::env(DIE_AREA) $die_um
set ::env(CORE_AREA) [lreplace $die_um 1 1 [expr {2 * $row_height / double($units)}]]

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
puts [format "  die:       %.3f x %.3f um" {*}[lrange $die_um 2 3]]
puts [format "  columns:   x = %s um" [join [lmap x $column_x {format %.3f [expr {$x / double($units)}]}] ", "]]
puts [format "  rows:      y = %s um" [join [lmap y $row_y {format %.3f [expr {$y / double($units)}]}] ", "]]
puts [format "  west:      %.3f um wide, south: %.3f um high" [expr {$west_width / double($units)}] \
  [expr {$south_height / double($units)}]]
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
