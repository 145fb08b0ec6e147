# Registers out of the channels, then the cells that the repair may use

set block [ord::get_db_block]

# Registers out of the channels
# Legalization takes the channel rows for any cell, so a register that the
# placer left beside a tile pin can land in a channel. Each one whose centre
# lies in a channel moves to the nearest point of a strip's free part and is
# legalized there.
foreach region [$block getRegions] {
  set fence([$region getName]) [lindex [$region getBoundaries] 0]
}
set units [$block getDefUnits]
set channel [expr {round($::env(TOP_CHANNEL) * $units)}]
set west_width [expr {[[[$block findInst u_tile_r0_c0] getBBox] xMin] - $channel}]
set south_height [expr {[[[$block findInst u_tile_r0_c0] getBBox] yMin] - $channel}]
set die_height [[$block getDieArea] yMax]
set free_boxes [list \
  [list [$fence(west) xMax] [$fence(west) yMin] $west_width $die_height] \
  [list 0 [$fence(south) yMax] [$fence(south) xMax] $south_height] \
  [list [$fence(south) xMax] 0 [$fence(east) xMin] [$fence(east) yMax]]]

set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend channels [$blockage getBBox]
  }
}

# A row's height of margin keeps the legalizer's snap to the rows from
# taking a register back over the edge.
set margin [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside 0
  foreach channel $channels {
    if {$x > [$channel xMin] && $x < [$channel xMax] && $y > [$channel yMin] && $y < [$channel yMax]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    continue
  }
  set best {}
  foreach free $free_boxes {
    lassign $free x0 y0 x1 y1
    set x [expr {max($x0 + $margin, min($x1 - $margin - [$box getDX], [$box xMin]))}]
    set y [expr {max($y0 + $margin, min($y1 - $margin - [$box getDY], [$box yMin]))}]
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr moved
}
puts "Registers moved out of the channels: $moved"
if {$moved > 0} {
  detailed_placement
}

# Cells for the repair
# That step reads no dont-use list of its own, and without one it buffers
# long wires with the slow delay cells.
set_dont_use $::env(DONT_USE_CELLS)
