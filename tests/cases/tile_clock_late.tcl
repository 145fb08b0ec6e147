# Flat clock with 100 ps more on the clock net into u_tile_r1_c1, a bad input for the tile hop check

foreach load [get_fanout -from [get_pins u_tile_r1_c1/clk] -pin_levels 1] {
  if {[get_property $load direction] ne "input"} {
    continue
  }
  foreach edge [get_timing_edges -to $load] {
    set driver [get_property $edge from_pin]
    foreach side {min max} {
      foreach transition {rise fall} {
        set_assigned_delay -net -$side -$transition -from $driver -to $load \
          [expr {[get_property $edge delay_${side}_$transition] + 100}]
      }
    }
    say "        case: 100 ps more on the clock net from [get_full_name $driver] to [get_full_name $load]"
  }
}
