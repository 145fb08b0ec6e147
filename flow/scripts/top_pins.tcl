# Block pins, each on the edge that faces its logic

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

set side_layer $::env(TOP_SIDE_PIN_LAYER)
set south_layer $::env(TOP_SOUTH_PIN_LAYER)
set pin_length 0.2

# Places each pin of a list on the nearest free track to evenly spaced
# points between two coordinates along one edge.
proc place_edge {edge pins from to} {
  upvar 1 block block tech tech units units die_width die_width
  upvar 1 side_layer side_layer south_layer south_layer pin_length pin_length
  set layer_name [expr {$edge eq "south" ? $south_layer : $side_layer}]
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set tracks [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}]
  set width [expr {[[$tech findLayer $layer_name] getWidth] / double($units)}]
  set count [llength $pins]
  set step [expr {double($to - $from) / $count}]
  set used {}
  for {set k 0} {$k < $count} {incr k} {
    set target [expr {$from + ($k + 0.5) * $step}]
    set best {}
    foreach track $tracks {
      if {$track in $used} {
        continue
      }
      if {$best eq {} || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    lappend used $best
    set position [expr {$best / double($units)}]
    set pin [lindex $pins $k]
    switch $edge {
      west {
        place_pin -pin_name $pin -layer $layer_name -location [list [expr {$pin_length / 2}] $position] \
          -pin_size [list $pin_length $width]
      }
      east {
        place_pin -pin_name $pin -layer $layer_name \
          -location [list [expr {$die_width / double($units) - $pin_length / 2}] $position] \
          -pin_size [list $pin_length $width]
      }
      south {
        place_pin -pin_name $pin -layer $layer_name -location [list $position [expr {$pin_length / 2}]] \
          -pin_size [list $width $pin_length]
      }
    }
  }
}

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# West: samples
# Each pair's twelve bits face the row of its victim tiles, and the strobe,
# which goes to all four rows, sits between rows 1 and 2.
for {set v 0} {$v < 4} {incr v} {
  set bbox [[$block findInst u_tile_r${v}_c0] getBBox]
  set pair {}
  for {set i 0} {$i < 12} {incr i} {
    lappend pair "smp_data\[[expr {12 * $v + $i}]\]"
  }
  place_edge west $pair [$bbox yMin] [$bbox yMax]
}
set below [[[$block findInst u_tile_r1_c0] getBBox] yMax]
set above [[[$block findInst u_tile_r2_c0] getBBox] yMin]
place_edge west smp_valid $below $above

# East: final decisions in, cancelled samples out
# Both stay below the keep-out, decisions at the bottom and the cancelled
# samples nearer row 0, whose residual arrives at that height.
set keep_out_y $die_height
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    set keep_out_y [expr {min($keep_out_y, [$box yMin])}]
  }
}
set margin [expr {2 * $units}]
set east_pins [concat [bits fdec_data 16] fdec_valid cs_valid [bits cs_data 48]]
place_edge east $east_pins $margin [expr {$keep_out_y - $margin}]

# South: clocks, resets, scan and packets
# clk takes the middle of the edge for the tree's root. scan_en and rst_n
# reach all twelve tiles, so they sit right beside it, with the scan chains
# further west and the packet port with its own clock and reset to the east.
set middle [expr {$die_width / 2}]
set scan_pins [concat [bits scan_in 17] [bits scan_out 17]]
set packet_pins [concat mgmt_clk mgmt_rst_n pkt_in_valid pkt_in_ready [bits pkt_in_data 16] \
  pkt_out_valid pkt_out_ready [bits pkt_out_data 16]]
place_edge south clk [expr {$middle - $units}] [expr {$middle + $units}]
place_edge south {scan_en rst_n} [expr {$middle - 5 * $units}] [expr {$middle - $units}]
place_edge south $scan_pins $margin [expr {$middle - 6 * $units}]
place_edge south $packet_pins [expr {$middle + 2 * $units}] [expr {$die_width - $margin}]

# Every block pin must be placed
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 811 "Pins left unplaced: [join $missing {, }]"
}
