# Supply bumps on the M9 straps, as block pins and as sign-off feed points

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]
set die [$block getDieArea]
set pitch [expr {round($::env(TOP_BUMP_PITCH) * $units)}]
set size [expr {round($::env(TOP_BUMP_SIZE) * $units)}]
set top_layer [$tech findLayer M9]

# M9 straps of each net
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
        lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $straps($net_name)] == 0} {
    utl::error FLW 821 "$net_name has no M9 straps."
  }
  set straps($net_name) [lsort -integer -index 0 $straps($net_name)]
}

proc nearest_strap {boxes x} {
  set best {}
  foreach box $boxes {
    set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    if {$best eq {} || abs($centre - $x) < abs($best_centre - $x)} {
      set best $box
      set best_centre $centre
    }
  }
  return $best
}

# Sites
# Each net has a bump every 50 um in x and y, VSS offset by half a pitch in
# both, so the two form a checkerboard. Rows are centred on the die, and
# columns start at the first VDD strap that leaves room for a whole bump.
set half [expr {$size / 2}]
set row_count [expr {int(([$die yMax] - $size - $pitch / 2) / $pitch) + 1}]
set first_y [expr {([$die yMax] - ($row_count - 1) * $pitch - $pitch / 2) / 2}]
foreach box $straps(VDD) {
  set first_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  if {$first_x >= $half} {
    break
  }
}

set bumps {}
foreach {net_name offset} {VDD 0 VSS 1} {
  for {set row 0} {$row < $row_count} {incr row} {
    set y [expr {$first_y + $row * $pitch + $offset * $pitch / 2}]
    for {set x [expr {$first_x + $offset * $pitch / 2}]} {$x + $half <= [$die xMax]} {incr x $pitch} {
      set strap [nearest_strap $straps($net_name) $x]
      lassign $strap x0 y0 x1 y1
      lappend bumps [list $net_name [expr {($x0 + $x1) / 2}] $y $x0 [expr {max($y0, $y - $half)}] $x1 [expr {min($y1, $y + $half)}]]
    }
  }
}

# Block pins
# The grid's own pins at the die edge are replaced, so that the supply
# enters only where the bumps are.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set terms($net_name) $bterm
}
foreach bump $bumps {
  lassign $bump net_name x y x0 y0 x1 y1
  set bpin [odb::dbBPin_create $terms($net_name)]
  odb::dbBox_create $bpin $top_layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}

# Feed points
# Each bump is fed at four points along its strap under the pad, because
# one point alone overstates the drop in the thin M9. A pad that reaches
# past the end of its strap keeps the points that fall on the strap.
set lines {}
foreach net_name {VDD VSS} {
  set points {}
  foreach bump $bumps {
    lassign $bump name x y x0 y0 x1 y1
    if {$name ne $net_name} {
      continue
    }
    foreach step {-3 -1 1 3} {
      set point_y [expr {max($y0, min($y1, $y + $step * $size / 8))}]
      set point [format {["M9", %.3f, %.3f]} [expr {$x / double($units)}] [expr {$point_y / double($units)}]]
      if {$point ni $points} {
        lappend points $point
      }
    }
  }
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
set count [llength $bumps]
puts "Bumps: $count sites, [llength [$terms(VDD) getBPins]] VDD and [llength [$terms(VSS) getBPins]] VSS"

set file [open $::env(RESULTS_DIR)/fxc_top_bumps.toml w]
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
puts "Bump feed points written to $::env(RESULTS_DIR)/fxc_top_bumps.toml"
