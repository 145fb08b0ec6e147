# Scan chains stitched by location

set block [ord::get_db_block]
set units [$block getDefUnits]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Input pin through which a clock or a constant reaches a cell's output:
# the clock pin of a gate or flop, or the one signal input of a buffer or
# inverter. Empty for anything else.
proc pass_through {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getSigType] eq "CLOCK"} {
      return $iterm
    }
    lappend inputs $iterm
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Port that a clock net comes from
proc clock_root {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [pass_through [$driver getInst]]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# First placement
# The chains are cut by location, so the cells need places first. Where most
# of them have none yet, a quick placement for wire length alone gives them.
set unplaced 0
set movable 0
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  incr movable
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > $movable / 2} {
  global_placement -density [place_density_with_lb_addon]
}

# Scan flops by clock
set groups $::env(SCAN_GROUPS)
set avoid_last [expr {[info exists ::env(SCAN_AVOID_LAST)] ? $::env(SCAN_AVOID_LAST) : {}}]
set by_clock [dict create]
foreach clock [dict keys $groups] {
  dict set by_clock $clock {}
}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 920 "Scan flop [$inst getName] is clocked from '$clock', which has no chain."
  }
  dict lappend by_clock $clock $inst
}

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
    lappend heads [list $number {*}[pin_centre $head]]
  }
  set heads [lsort -integer -index 1 $heads]

  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[centre $inst]]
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

    # The last flop must not drive a port, nor match SCAN_AVOID_LAST (the
    # first stage of a synchronizer), so an earlier one takes its place.
    for {set j [expr {[llength $order] - 1}]} {$j >= 0} {incr j -1} {
      set inst [lindex $order $j]
      set qn [[$inst findITerm QN] getNet]
      set bad [expr {$qn ne "NULL" && [llength [$qn getBTerms]] > 0}]
      foreach pattern $avoid_last {
        if {[string match $pattern [$inst getName]]} {
          set bad 1
        }
      }
      if {!$bad} {
        break
      }
    }
    if {$j < 0} {
      utl::error FLW 923 "Chain $number has no flop that may end it."
    }
    set order [concat [lreplace $order $j $j] [list [lindex $order $j]]]
    dict set chains $number [list $clock $order]
  }
}

# Wiring
# SI of the first flop joins the scan-in port, and the chain ends at the
# scan-out port, whose constant is cut off where it enters the buffers in
# front of the port.
proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc is_tie {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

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

# Ties left without loads
foreach tie [lsort -unique $ties] {
  set output [$tie getFirstOutput]
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Check
# Each chain is traced back from its end, through buffers, flop to flop
# over SI, until the scan-in port. It must hold exactly its own flops.
set seen [dict create]
puts "Scan chains"
puts [format "  %-6s %-10s %6s %10s" chain clock flops wire_um]
dict for {number chain} $chains {
  lassign $chain clock order net
  set head [[$block findBTerm $::env(SCAN_IN)\[$number\]] getNet]
  set traced {}
  while {$net ne $head} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 927 "Chain $number breaks at net [$net getName]."
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      if {[dict exists $seen [$inst getName]]} {
        utl::error FLW 928 "Flop [$inst getName] is on two chains."
      }
      dict set seen [$inst getName] $number
      lappend traced $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      set input [pass_through $inst]
      if {$input eq ""} {
        utl::error FLW 929 "Chain $number passes through [$inst getName]."
      }
      set net [$input getNet]
    }
  }
  if {[llength $traced] != [llength $order]} {
    utl::error FLW 930 "Chain $number traces [llength $traced] flops of [llength $order]."
  }

  set wire 0
  set last [pin_centre [$block findBTerm $::env(SCAN_IN)\[$number\]]]
  foreach inst $order {
    set here [centre $inst]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    set last $here
  }
  puts [format "  %-6s %-10s %6d %10.1f" $number $clock [llength $order] [expr {$wire / double($units)}]]
}

set flop_total 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flop_total
  }
}
if {[dict size $seen] != $flop_total} {
  utl::error FLW 931 "[dict size $seen] of $flop_total scan flops are on chains."
}
