# Tile pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

# Ports of a bus, valid bit first, then bit 0 upwards
proc bus_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  set names [lsort -dictionary $names]
  set valid [lsearch -all -inline $names *_valid]
  return [concat $valid [lsearch -all -inline -not $names *_valid]]
}

# Nearest track to a target that lies in no blocked span
proc free_track {tracks target blocked} {
  set best ""
  foreach track $tracks {
    set free 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($track - $target) < abs($best - $target))} {
      set best $track
    }
  }
  if {$best eq ""} {
    utl::error FLW 910 "No free track left near [ord::dbu_to_microns $target] um."
  }
  return $best
}

# Targets spread evenly over a stretch of an edge
proc spread {names from to} {
  set count [llength $names]
  set targets {}
  for {set i 0} {$i < $count} {incr i} {
    if {$count == 1} {
      lappend targets [expr {($from + $to) / 2.0}]
    } else {
      lappend targets [expr {$from + ($to - $from) * $i / double($count - 1)}]
    }
  }
  return $targets
}

# Chains on the west and east edges
# Bit i of each output sits on the same M4 track as bit i of its input, so
# neighbouring tiles in a row join with straight wires across the channel.
# The tentative chain is in the south third, the error in the middle and the
# final chain in the north third, two empty slots between them.
set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set pin_gap [expr {4 * [$m4 getPitch]}]
set chain_groups {tres err fres}
set gap 2
set slots [expr {2 * $gap}]
foreach group $chain_groups {
  incr slots [llength [bus_ports ${group}_in*]]
}
set edge_clearance [expr {2 * $units}]
set pitch [expr {($height - 2 * $edge_clearance) / double($slots - 1)}]

set slot 0
set used {}
foreach group $chain_groups {
  set inputs [bus_ports ${group}_in*]
  set outputs [bus_ports ${group}_out*]
  if {[llength $inputs] != [llength $outputs]} {
    utl::error FLW 911 "${group}_in and ${group}_out differ in width."
  }
  foreach input $inputs output $outputs {
    set y [free_track $m4_tracks [expr {$edge_clearance + $slot * $pitch}] $used]
    lappend used [list [expr {$y - $pin_gap}] [expr {$y + $pin_gap}]]
    place_pin -pin_name $input -layer M4 -location [list 0 [ord::dbu_to_microns $y]] -force_to_die_boundary
    place_pin -pin_name $output -layer M4 -location [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $y]] -force_to_die_boundary
    incr slot
  }
  incr slot $gap
}

# Decisions, configuration, readback, reset, scan and clock on the south edge
# M5 pins must keep clear of the M5 supply stripes, so their spans, widened
# by the wide-wire spacing, are blocked first.
set m5 [$tech findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set clearance [expr {int(0.072 * $units) + [$m5 getWidth]}]
set blocked {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5} {
        lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}

# The clock pin sits at the middle, and each scan chain's pins near the
# middle of the quarter of the tile that the chain will cover.
set south {}
lappend south clk [expr {$width / 2.0}]
set chains [llength [bus_ports $::env(SCAN_IN)*]]
for {set k 0} {$k < $chains} {incr k} {
  set centre [expr {($k + 0.5) * $width / $chains}]
  lappend south $::env(SCAN_IN)\[$k\] [expr {$centre - 1.0 * $units}]
  lappend south $::env(SCAN_OUT)\[$k\] [expr {$centre + 1.0 * $units}]
}
lappend south rst [expr {0.46 * $width}] $::env(SCAN_ENABLE) [expr {0.54 * $width}]

# Tentative decisions come from the west of the block, final decisions from
# the east and configuration from the south strip below the middle.
set groups {
  tdec       0.03 0.17
  cfg        0.20 0.30
  rdbk_tap   0.33 0.43
  rdbk_coef  0.57 0.80
  fdec       0.83 0.97
}
foreach {group from to} $groups {
  set names [bus_ports ${group}*]
  foreach name $names target [spread $names [expr {$from * $width}] [expr {$to * $width}]] {
    lappend south $name $target
  }
}

set pin_gap [expr {4 * [$m5 getPitch]}]
foreach {name target} $south {
  set x [free_track $m5_tracks $target $blocked]
  lappend blocked [list [expr {$x - $pin_gap}] [expr {$x + $pin_gap}]]
  place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $x] 0] -force_to_die_boundary
}

# Every signal port must have a place now
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 912 "Pins without a place: $unplaced"
}
puts "Tile pins: [expr {$slots - 2 * $gap}] on each of the west and east edges (M4), [expr {[llength $south] / 2}] on the south edge (M5)"
