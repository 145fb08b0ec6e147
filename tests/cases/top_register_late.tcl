# Flat clock with the earliest top register's clock 100 ps past the latest, a bad input for the top's skew check

set earliest ""
set latest ""
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[string match u_tile_* [get_full_name $pin]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $pin]
  }
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
  }
}
lassign $earliest arrival pin
set name [get_full_name $pin]
set extra [expr {$latest - $arrival + 100}]

# The report names the pin, which the bad-input target looks for.
foreach edge [get_timing_edges -to $pin] {
  set driver [get_property $edge from_pin]
  if {[get_full_name $driver] eq $name} {
    continue
  }
  foreach side {min max} {
    foreach transition {rise fall} {
      set_assigned_delay -net -$side -$transition -from $driver -to $pin \
        [expr {[get_property $edge delay_${side}_$transition] + $extra}]
    }
  }
  say [format "        case: %.1f ps more on the net to clock pin %s" $extra $name]
}
