# Clock insertion and skew of the block, of the top's own tree and across tile hops, measured flat at one corner

source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(CHECK_CORNER)
set failures 0

proc judge {value limit} {
  if {$value <= $limit} {
    return PASS
  }
  incr ::failures
  return FAIL
}

# Tile to tile hops
# A hop is any tile output whose fanout reaches a register or clock gate of
# another tile, found from the netlist rather than from a list, so that a
# buffer or gate in the channel does not hide one.
set tile_names [lmap tile $tiles {get_full_name $tile}]
set hops [dict create]
foreach tile $tiles {
  set from [get_full_name $tile]
  foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
    set reached {}
    foreach end [get_fanout -from $pin -endpoints_only] {
      set to [lindex [split [get_full_name $end] /] 0]
      if {$to ne $from && $to in $tile_names && $to ni $reached} {
        lappend reached $to
        dict incr hops [list $from $to]
      }
    }
  }
}

# Register clock pins
# Insertion is the latest arrival of a rising edge at a flop, from the clock
# port and derated late as the SDC says. Skew is the spread of those late
# arrivals over every flop of the clock, in the tiles and in the top alike.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [dict create]
  set latest {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner ni $tile_names} {
      set owner top
    }
    set arrival [get_property $pin arrival_max_rise]
    dict lappend arrivals $owner $arrival
    if {$owner eq "top" && ($latest eq "" || $arrival > [lindex $latest 0])} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  if {[dict size $arrivals] == 0} {
    say "FAIL  $corner $name: no register clock pins found"
    incr failures
    continue
  }

  # Mean arrivals
  # The port budgets count from the mean over the rising-edge registers of
  # the midpoint between early and late arrival. Clock gates and macros are
  # no sinks of the tree and are left out, as where the SDC takes the mean.
  set middles [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro]} {
      continue
    }
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner ni $tile_names} {
      set owner top
    }
    dict lappend middles $owner \
      [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  set means [dict map {owner times} $middles {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]

  set all [concat {*}[dict values $arrivals]]
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  foreach {what value limit} [list insertion $insertion $::env(CHECK_MAX_INSERTION_PS) \
      skew $skew $::env(CHECK_MAX_SKEW_PS)] {
    say [format "%s  %-7s %-8s block %-9s %6.1f ps, at most %s ps (%d registers)" \
      [judge $value $limit] $corner $name $what $value $limit [llength $all]]
  }

  # Spread by tile and for the top's own registers
  foreach owner [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $owner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[dict exists $means $owner] ? [format "%6.1f ps" [dict get $means $owner]] : "none"}]
    say [format "        %-13s %5d registers, arrivals %6.1f to %6.1f ps, spread %5.1f ps, mean %s" \
      $owner [llength $times] $low $high [expr {$high - $low}] $mean]
  }

  # Reference edge of the port budgets
  # The budgets count from the mean arrival at the top's own registers,
  # midway between early and late, which chip integration needs.
  if {[dict exists $means top]} {
    say [format "        port budgets count from %6.1f ps (mean of %d top registers)" \
      [dict get $means top] [llength [dict get $middles top]]]
  }

  # Top's own tree
  # Its share of the block skew is 35 ps, to its own registers and to the
  # tiles alike. Only the clock that reaches the tiles is held to it.
  if {[llength [dict keys $arrivals u_tile_*]] == 0} {
    continue
  }
  if {![dict exists $arrivals top]} {
    say "FAIL  $corner $name: no top registers found"
    incr failures
  } else {
    set times [dict get $arrivals top]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    say [format "%s  %-7s %-8s top skew        %6.1f ps, at most %s ps (%d registers, latest %s)" \
      [judge $spread $::env(CHECK_MAX_TOP_SKEW_PS)] $corner $name $spread $::env(CHECK_MAX_TOP_SKEW_PS) \
      [llength $times] [lindex $latest 1]]
  }

  # Tile hops
  # The tile's port budgets leave 35 ps for the difference in mean arrival
  # between the two tiles of a hop, the receiving tile's less the sender's.
  if {[dict size $hops] == 0} {
    say "FAIL  $corner $name: no tile to tile hops found"
    incr failures
    continue
  }
  set worst {}
  foreach hop [lsort [dict keys $hops]] {
    lassign $hop from to
    if {![dict exists $means $from] || ![dict exists $means $to]} {
      say "FAIL  $corner $name: no mean arrival for the hop from $from to $to"
      incr failures
      continue
    }
    set difference [expr {[dict get $means $to] - [dict get $means $from]}]
    say [format "        hop %-13s to %-13s %4d pins, mean arrivals %6.1f and %6.1f ps, difference %+5.1f ps" \
      $from $to [dict get $hops $hop] [dict get $means $from] [dict get $means $to] $difference]
    if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference $from $to]
    }
  }
  if {$worst ne ""} {
    lassign $worst difference from to
    say [format "%s  %-7s %-8s tile hops       %6.1f ps, at most %s ps (%d hops, largest from %s to %s)" \
      [judge [expr {abs($difference)}] $::env(CHECK_MAX_HOP_PS)] $corner $name [expr {abs($difference)}] \
      $::env(CHECK_MAX_HOP_PS) [dict size $hops] $from $to]
  }
}
exit [expr {$failures > 0}]
