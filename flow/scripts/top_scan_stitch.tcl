# Top scan segments stitched by location, each behind its chain's tile chains

set block [ord::get_db_block]
set units [$block getDefUnits]

source [file join [file dirname [info script]] flow_procs.tcl]
scan_place_first

# Scan flops by clock
set groups $::env(SCAN_GROUPS)
set by_clock [scan_flops_by_clock $groups]

# Chain ends
# Each segment goes in front of its scan-out port. Traced back through
# buffers, that port is driven either by the scan-out pin of the chain's
# last tile chain, which the RTL wires from scan_in, or by a constant, where
# the chain holds top flops alone and starts at its own scan-in port.
set ends [dict create]
dict for {clock numbers} $groups {
  foreach number $numbers {
    set port [$block findBTerm $::env(SCAN_OUT)\[$number\]]
    if {$port eq "NULL"} {
      utl::error FLW 941 "No port $::env(SCAN_OUT)\[$number\]."
    }
    set net [$port getNet]
    set hook ""
    while {1} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL"} {
        utl::error FLW 942 "[$port getName] has no driver to move."
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [is_tie $inst]} {
        break
      }
      set hook [pass_through $inst]
      if {$hook eq ""} {
        utl::error FLW 943 "[$port getName] is driven by logic, not by a tile or a constant."
      }
      set net [$hook getNet]
    }

    if {[[$inst getMaster] isBlock]} {
      set head $net
      set head_name [$inst getName]/[[$driver getMTerm] getName]
      set start [box_centre [$driver getBBox]]
      set tie ""
    } else {
      set scan_in [$block findBTerm $::env(SCAN_IN)\[$number\]]
      if {$scan_in eq "NULL"} {
        utl::error FLW 944 "No port $::env(SCAN_IN)\[$number\]."
      }
      set head [$scan_in getNet]
      if {$head eq "NULL"} {
        set head [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $head
      }
      set head_name [$scan_in getName]
      set start [box_centre [$scan_in getBBox]]
      set tie $inst
    }
    dict set ends $number [dict create port $port hook $hook head $head head_name $head_name \
      start $start end [box_centre [$port getBBox]] tie $tie]
  }
}

# Turn round the tile array
# The top's own rows lie round the tiles (west column, south strip, east
# column), so places are measured by their turn round the array's centre,
# anticlockwise from north, and by their distance from it.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {[llength $xs] == 0} {
  set core [$block getCoreArea]
  set xs [list [$core xMin] [$core xMax]]
  set ys [list [$core yMin] [$core yMax]]
}
set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]

proc turn {point centre} {
  set dx [expr {[lindex $point 0] - [lindex $centre 0]}]
  set dy [expr {[lindex $point 1] - [lindex $centre 1]}]
  return [expr {fmod(atan2($dy, $dx) + 3.5 * acos(-1), 2 * acos(-1))}]
}

# Walk of a run
# A run is cut into bands across the ring and walked out along one band and
# back along the next. Of the four ways in (from either end, outward or
# inward first), the one with the least wire from the head to the port is
# kept.
proc walk {run from to} {
  set turns [lmap item $run {lindex $item 3}]
  set radii [lmap item $run {lindex $item 4}]
  set turn_low [tcl::mathfunc::min {*}$turns]
  set turn_span [expr {[tcl::mathfunc::max {*}$turns] - $turn_low}]
  set radius_low [tcl::mathfunc::min {*}$radii]
  set radius_span [expr {max(1.0, [tcl::mathfunc::max {*}$radii] - $radius_low)}]
  set length [expr {$turn_span * ($radius_low + $radius_span / 2)}]
  set bands [expr {max(1, round(sqrt([llength $run] * $length / (2 * $radius_span))))}]

  set best {}
  set best_wire 0
  foreach reverse {0 1} {
    foreach outward {0 1} {
      set keyed {}
      foreach item $run {
        lassign $item inst x y turn radius
        set band [expr {min($bands - 1, int(($turn - $turn_low) * $bands / ($turn_span + 1e-9)))}]
        if {$reverse} {
          set band [expr {$bands - 1 - $band}]
        }
        set depth [expr {($band % 2 == 0) == $outward ? $radius : -$radius}]
        lappend keyed [list $inst $band $depth $x $y]
      }
      set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]

      set wire 0
      set last $from
      foreach item $keyed {
        set here [lrange $item 3 4]
        set wire [expr {$wire + [distance $last $here]}]
        set last $here
      }
      set wire [expr {$wire + [distance $last $to]}]
      if {[llength $best] == 0 || $wire < $best_wire} {
        set best [lmap item $keyed {lindex $item 0}]
        set best_wire $wire
      }
    }
  }
  return [list $best_wire $best]
}

# Chain order
# A group's flops are cut by turn into runs of equal count. The chains first
# take the runs in the turn order of their heads, and then any two chains
# swap runs where that shortens their wire together, until none does.
set chains [dict create]
dict for {clock numbers} $groups {
  set flops [dict get $by_clock $clock]
  set count [llength $flops]
  set chain_count [llength $numbers]
  if {$count < $chain_count} {
    utl::error FLW 945 "Clock $clock has $count scan flops for $chain_count chains."
  }

  set heads {}
  foreach number $numbers {
    lappend heads [list $number [turn [dict get $ends $number start] $centre]]
  }
  set owners [lmap head [lsort -real -index 1 $heads] {lindex $head 0}]

  set placed {}
  foreach inst $flops {
    set here [box_centre [$inst getBBox]]
    set radius [expr {hypot([lindex $here 0] - [lindex $centre 0], [lindex $here 1] - [lindex $centre 1])}]
    lappend placed [list $inst {*}$here [turn $here $centre] $radius]
  }
  set placed [lsort -real -index 3 $placed]

  set walks [dict create]
  set first 0
  for {set i 0} {$i < $chain_count} {incr i} {
    set next [expr {($i + 1) * $count / $chain_count}]
    set run [lrange $placed $first [expr {$next - 1}]]
    set first $next
    foreach number $numbers {
      dict set walks $number $i [walk $run [dict get $ends $number start] [dict get $ends $number end]]
    }
  }

  set swapped 1
  while {$swapped} {
    set swapped 0
    for {set i 0} {$i < $chain_count} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $chain_count} {incr j} {
        set a [lindex $owners $i]
        set b [lindex $owners $j]
        set kept [expr {[lindex [dict get $walks $a $i] 0] + [lindex [dict get $walks $b $j] 0]}]
        set crossed [expr {[lindex [dict get $walks $a $j] 0] + [lindex [dict get $walks $b $i] 0]}]
        if {$crossed < $kept} {
          lset owners $i $b
          lset owners $j $a
          set swapped 1
        }
      }
    }
  }

  for {set i 0} {$i < $chain_count} {incr i} {
    set number [lindex $owners $i]
    set order [lindex [dict get $walks $number $i] 1]
    set order [scan_order_end $number $order]
    dict set chains $number [list $clock $order]
  }
}

# Wiring
# SI of the first flop joins the head net. The port, or the first buffer
# in front of it, then moves from its old driver to the last flop, so the
# tile pins keep the nets of the RTL and only the scan-out port's driver
# changes.
set ties {}
dict for {number chain} $chains {
  lassign $chain clock order
  set previous [dict get $ends $number head]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [flop_output $inst]
  }

  set hook [dict get $ends $number hook]
  if {$hook eq ""} {
    set hook [dict get $ends $number port]
  }
  $hook disconnect
  $hook connect $previous

  # The tile's scan-out net keeps the port's name from the RTL. A written
  # netlist would read that name as a second driver of the port.
  set head [dict get $ends $number head]
  if {[$head getName] eq [[dict get $ends $number port] getName]} {
    $head rename "scan_tiles_out_$number"
  }
  if {[dict get $ends $number tie] ne ""} {
    lappend ties [dict get $ends $number tie]
  }
}

remove_unloaded_ties $ties

# Check
# Each chain is traced back from its port, through buffers, flop to flop
# over SI, to its head net. It must hold exactly its own flops. The wire is
# the sum of the hops from the head pin through the flops to the port.
set seen [dict create]
puts "Scan chains"
puts [format "  %-6s %-10s %6s %10s  %s" chain clock flops wire_um head]
foreach number [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $number] clock order
  set head [dict get $ends $number head]
  set net [[dict get $ends $number port] getNet]
  scan_trace $number $net $head $order seen

  set wire 0
  set last [dict get $ends $number start]
  foreach inst $order {
    set here [box_centre [$inst getBBox]]
    set wire [expr {$wire + [distance $last $here]}]
    set last $here
  }
  set wire [expr {$wire + [distance $last [dict get $ends $number end]]}]
  puts [format "  %-6s %-10s %6d %10.1f  %s" $number $clock [llength $order] [expr {$wire / double($units)}] \
    [dict get $ends $number head_name]]
}

scan_check_all $seen
