# Block clock insertion and skew, measured flat at one corner

source [file join [file dirname [info script]] flat_design.tcl]

# Register clock pins
# Insertion is the latest arrival of a rising edge at a flop, from the clock
# port and derated late as the SDC says. Skew is the spread of those late
# arrivals over every flop of the clock, in the tiles and in the top alike.
set corner $::env(CHECK_CORNER)
set failures 0

foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [dict create]
  set middles {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {![string match u_tile_r*_c* $owner]} {
      set owner top
      lappend middles [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    dict lappend arrivals $owner [get_property $pin arrival_max_rise]
  }
  if {[dict size $arrivals] == 0} {
    say "FAIL  $corner $name: no register clock pins found"
    incr failures
    continue
  }

  set all [concat {*}[dict values $arrivals]]
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  foreach {what value limit} [list insertion $insertion $::env(CHECK_MAX_INSERTION_PS) \
      skew $skew $::env(CHECK_MAX_SKEW_PS)] {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    say [format "%s  %-7s %-8s block %-9s %6.1f ps, at most %s ps (%d registers)" \
      $verdict $corner $name $what $value $limit [llength $all]]
  }

  # Spread by tile and for the top's own registers
  foreach owner [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $owner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    say [format "        %-13s %5d registers, arrivals %6.1f to %6.1f ps, spread %5.1f ps" \
      $owner [llength $times] $low $high [expr {$high - $low}]]
  }

  # Reference edge of the port budgets
  # The budgets count from the mean arrival at the top's own registers,
  # midway between early and late, which chip integration needs.
  if {[llength $middles] > 0} {
    say [format "        port budgets count from %6.1f ps (mean of %d top registers)" \
      [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] [llength $middles]]
  }
}
exit [expr {$failures > 0}]
