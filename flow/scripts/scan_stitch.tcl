# Scan chains stitched by location

set block [ord::get_db_block]
set units [$block getDefUnits]

source [file join [file dirname [info script]] flow_procs.tcl]
scan_place_first

# Scan flops by clock
set groups $::env(SCAN_GROUPS)
set by_clock [scan_flops_by_clock $groups]

# Chain order
# A group's flops are cut into strips of equal count across x, one strip a
# chain, in the order of the chains' scan-in pins. Each strip is walked in
# upright lanes, up one and down the next, from the end nearest its scan-in
# pin, so an even number of lanes ends the chain near where it began.
set chains [dict create]
dict for {clock numbers} $groups {
  set flops [dict get $by_clock $clock]
  set count [llength $flops]
  set chain_count [llength $numbers]
  if {$count < $chain_count} {
    utl::error FLW 921 "Clock $clock has $count scan flops for $chain_count chains."
  }

  set heads {}
  foreach number $numbers {
    set head [$block findBTerm $::env(SCAN_IN)\[$number\]]
    if {$head eq "NULL"} {
      utl::error FLW 922 "No port $::env(SCAN_IN)\[$number\]."
    }
    lappend heads [list $number {*}[box_centre [$head getBBox]]]
  }
  set heads [lsort -integer -index 1 $heads]

  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[box_centre [$inst getBBox]]]
  }
  set placed [lsort -integer -index 1 $placed]

  set start 0
  for {set i 0} {$i < $chain_count} {incr i} {
    set end [expr {($i + 1) * $count / $chain_count}]
    set strip [lrange $placed $start [expr {$end - 1}]]
    set start $end
    lassign [lindex $heads $i] number head_x head_y

    set xs [lmap item $strip {lindex $item 1}]
    set ys [lmap item $strip {lindex $item 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
    set lanes [expr {2 * max(1, round(sqrt([llength $strip] * $x_span / (2.0 * $y_span)) / 2))}]
    set from_west [expr {$head_x - $x_low < $x_low + $x_span - $head_x}]
    set upward [expr {$head_y - $y_low < $y_low + $y_span - $head_y}]

    set keyed {}
    foreach item $strip {
      lassign $item inst x y
      set lane [expr {min($lanes - 1, int(($x - $x_low) * $lanes / ($x_span + 1)))}]
      if {!$from_west} {
        set lane [expr {$lanes - 1 - $lane}]
      }
      set climb [expr {($lane % 2 == 0) == $upward ? $y : -$y}]
      lappend keyed [list $inst $lane $climb]
    }
    set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]

    set order [scan_order_end $number $order]
    dict set chains $number [list $clock $order]
  }
}

# Wiring
# SI of the first flop joins the scan-in port, and the chain ends at the
# scan-out port, whose constant is cut off where it enters the buffers in
# front of the port.
set ties {}
dict for {number chain} $chains {
  lassign $chain clock order
  set port [$block findBTerm $::env(SCAN_IN)\[$number\]]
  set head [$port getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block [$port getName]]
    $port connect $head
  }
  set previous $head
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [flop_output $inst]
  }

  set tail [$block findBTerm $::env(SCAN_OUT)\[$number\]]
  if {$tail eq "NULL"} {
    utl::error FLW 924 "No port $::env(SCAN_OUT)\[$number\]."
  }
  set net [$tail getNet]
  dict set chains $number [list $clock $order $net]
  set hook ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 925 "[$tail getName] has no driver to replace."
    }
    set inst [$driver getInst]
    if {[is_tie $inst]} {
      lappend ties $inst
      break
    }
    set hook [pass_through $inst]
    if {$hook eq ""} {
      utl::error FLW 926 "[$tail getName] is driven by logic, not by a constant."
    }
    set net [$hook getNet]
  }
  if {$hook eq ""} {
    $tail disconnect
    $tail connect $previous
  } else {
    $hook disconnect
    $hook connect $previous
  }
}

remove_unloaded_ties $ties

# Check
# Each chain is traced back from its end, through buffers, flop to flop
# over SI, until the scan-in port. It must hold exactly its own flops.
set seen [dict create]
puts "Scan chains"
puts [format "  %-6s %-10s %6s %10s" chain clock flops wire_um]
dict for {number chain} $chains {
  lassign $chain clock order net
  set head [[$block findBTerm $::env(SCAN_IN)\[$number\]] getNet]
  scan_trace $number $net $head $order seen

  set wire 0
  set last [box_centre [[$block findBTerm $::env(SCAN_IN)\[$number\]] getBBox]]
  foreach inst $order {
    set here [box_centre [$inst getBBox]]
    set wire [expr {$wire + [distance $last $here]}]
    set last $here
  }
  puts [format "  %-6s %-10s %6d %10.1f" $number $clock [llength $order] [expr {$wire / double($units)}]]
}

scan_check_all $seen
