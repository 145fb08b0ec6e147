# Floorplan and scan check of a placed tile or top against the plan's targets

set level $::env(DESIGN_NAME)
set failures 0
set checks 0

proc microns {value} {
  global units
  return [format %.3f [expr {$value / double($units)}]]
}

proc check {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return ""
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}

# Edge of the die that a pin touches
proc pin_edge {bterm} {
  global die
  set box [pin_box $bterm]
  if {$box eq ""} {
    return none
  }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc pin_layer {bterm} {
  set box [pin_box $bterm]
  if {$box eq ""} {
    return none
  }
  return [[$box getTechLayer] getName]
}

proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

# Pins on their edges and layers
# $rules is a list of port patterns, each with its edge and the layers
# allowed there. The first pattern that matches a port binds it.
proc check_pin_sides {rules} {
  global block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach {pattern edge layers} $rules {
      if {[string match $pattern $name]} {
        break
      }
    }
    incr count
    set found_edge [pin_edge $bterm]
    set found_layer [pin_layer $bterm]
    if {$found_edge ne $edge || $found_layer ni $layers} {
      lappend wrong "$name on the $found_edge edge on $found_layer, expected $edge on [join $layers { or }]"
    }
  }
  check "pin sides" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? "$count signal pins on their edges and layers" : [join [lrange $wrong 0 9] "; "]}]
}

# The clock pin at the middle of the south edge, within 1 um
proc check_clock_pin {name} {
  global block die units
  set bterm [$block findBTerm $name]
  set box [pin_box $bterm]
  set offset [expr {([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0}]
  check "clock pin" [expr {[pin_edge $bterm] eq "south" && abs($offset) <= $units}] \
    "$name on the [pin_edge $bterm] edge, [microns $offset] um from the middle"
}

# Scan tracing
# A chain is walked back from its scan-out port. A scan flop leads on
# through SI, a buffer or inverter through its one input, and a tile through
# the scan_in pin of the same chain as the scan_out pin it was entered by.
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# Port that a clock pin's net comes from, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      set next [single_input $inst]
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Returns {flops tiles error}: the scan flops from scan-in to scan-out,
# the tile chains passed as {instance chain}, and why the walk stopped
# early, if it did. Top flops must all come after the last tile.
proc trace_chain {chain} {
  global block
  set in_port [$block findBTerm scan_in\[$chain\]]
  set out_port [$block findBTerm scan_out\[$chain\]]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    return [list {} {} "no scan_in\[$chain\] or scan_out\[$chain\] port"]
  }
  set head [$in_port getNet]
  set net [$out_port getNet]
  set flops {}
  set tiles {}
  for {set steps 0} {$steps < 100000} {incr steps} {
    if {$net eq "NULL"} {
      return [list {} {} "breaks at an unconnected pin"]
    }
    if {$net eq $head} {
      return [list [lreverse $flops] [lreverse $tiles] ""]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list {} {} "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      if {![regexp {^scan_out\[([0-9]+)\]$} [[$driver getMTerm] getName] -> tile_chain]} {
        return [list {} {} "passes through [$inst getName]/[[$driver getMTerm] getName]"]
      }
      lappend tiles [list [$inst getName] $tile_chain]
      set net [[$inst findITerm scan_in\[$tile_chain\]] getNet]
    } elseif {[is_scan_flop $inst]} {
      if {[llength $tiles] > 0} {
        return [list {} {} "has top flop [$inst getName] ahead of tile [lindex $tiles end 0]"]
      }
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      set input [single_input $inst]
      if {$input eq ""} {
        return [list {} {} "passes through [$inst getName] ([[$inst getMaster] getName])"]
      }
      set net [$input getNet]
    }
  }
  return [list {} {} "does not reach scan_in\[$chain\]"]
}

# Chains by clock
# $expected maps each chain to its clock port and the tile chains it must
# pass, in order. Every scan flop must be on exactly one chain.
proc check_chains {expected} {
  global block
  set avoid_last [expr {[info exists ::env(SCAN_AVOID_LAST)] ? $::env(SCAN_AVOID_LAST) : {}}]
  set seen [dict create]
  set lengths {}
  dict for {chain want} $expected {
    lassign $want clock want_tiles
    lassign [trace_chain $chain] flops tiles error
    if {$error ne ""} {
      check "scan chain $chain" 0 $error
      continue
    }
    set problems {}
    set clocks [lsort -unique [lmap flop $flops {clock_root [[$flop findITerm CLK] getNet]}]]
    if {[llength $flops] > 0 && $clocks ne [list $clock]} {
      lappend problems "clocked by {$clocks}, expected $clock"
    }
    if {$tiles ne $want_tiles} {
      lappend problems "passes tile chains {$tiles}, expected {$want_tiles}"
    }
    if {[llength $tiles] == 0 && [llength $flops] == 0} {
      lappend problems "holds no flop"
    }
    foreach flop $flops {
      if {[dict exists $seen [$flop getName]]} {
        lappend problems "[$flop getName] is also on chain [dict get $seen [$flop getName]]"
      }
      dict set seen [$flop getName] $chain
    }
    if {[llength $flops] > 0} {
      set last [[lindex $flops end] getName]
      foreach pattern $avoid_last {
        if {[string match $pattern $last]} {
          lappend problems "ends on $last, a synchronizer's first stage"
        }
      }
    }
    lappend lengths [llength $flops]
    set detail [format "%4d flops on %s" [llength $flops] $clock]
    if {[llength $tiles] > 0} {
      set detail "tile chains [join [lmap tile $tiles {join $tile .}] {, }], then [llength $flops] flops on $clock"
    }
    check "scan chain $chain" [expr {[llength $problems] == 0}] \
      [expr {[llength $problems] == 0 ? $detail : [join $problems "; "]}]
  }

  set ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
  check "scan chain count" [expr {$ports == [dict size $expected]}] "$ports scan-in ports, [dict size $expected] chains planned"

  set total 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      incr total
    }
  }
  check "scan flops" [expr {[dict size $seen] == $total}] "[dict size $seen] of $total on chains"
  return $lengths
}

# Routing layers
proc check_layers {top_layer supply_layer} {
  global block
  set high {}
  foreach bterm [$block getBTerms] {
    set layer [pin_layer $bterm]
    if {$layer ne "none" && [layer_number $layer] > [layer_number $top_layer]
        && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend high "[$bterm getName] on $layer"
    }
  }
  check "signal pin layers" [expr {[llength $high] == 0}] \
    [expr {[llength $high] == 0 ? "none above $top_layer" : [join [lrange $high 0 9] "; "]}]

  if {$supply_layer ne ""} {
    set layers {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    set layers [lsort -unique $layers]
    check "supply pin layers" [expr {$layers eq [list $supply_layer]}] "supply pins on {$layers}, expected $supply_layer only"
  }
}

# Tile
# At placement the tile holds the scan netlist and the placer's repair.
# The outline puts the scan netlist at 50% of the core, a little less where
# the outline is rounded up, and the plan's largest growth of 1.24 to the
# routed tile would take it to 62%. So placed cells and taps, and the
# placement density, must lie from 48 to 62%.
proc check_fxc_tile_settings {} {
  set density $::env(PLACE_DENSITY)
  check "placement density" [expr {$density >= 0.48 && $density <= 0.62}] \
    [format "PLACE_DENSITY %.2f, band 0.48 to 0.62" $density]
  check "outline setting" [expr {$::env(TILE_UTILIZATION) == 0.6 && $::env(TILE_ASPECT) == 2}] \
    "TILE_UTILIZATION $::env(TILE_UTILIZATION), TILE_ASPECT $::env(TILE_ASPECT), targets 0.6 and 2"
  check "routing layers" [expr {$::env(MAX_ROUTING_LAYER) eq "M5"}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), limit M5"
  check "scan groups" [expr {[list {*}$::env(SCAN_GROUPS)] eq {clk {0 1 2 3}}}] "SCAN_GROUPS $::env(SCAN_GROUPS), planned clk {0 1 2 3}"
}

proc check_fxc_tile {} {
  global block die units
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set utilization [expr {$cell_area / $core_area}]
  check "utilization" [expr {$utilization >= 0.48 && $utilization <= 0.62 && $utilization <= $::env(PLACE_DENSITY)}] \
    [format "%.1f%% of the core, band 48 to 62%% and under PLACE_DENSITY" [expr {100 * $utilization}]]

  set aspect [expr {double([$die dx]) / [$die dy]}]
  check "outline" [expr {abs($aspect - 2.0) <= 0.02}] \
    [format "%s x %s um, %.3f:1, target 2:1" [microns [$die dx]] [microns [$die dy]] $aspect]

  # Chains enter west and leave east on M4, bit for bit at one height
  check_pin_sides {
    tres_in* west M4  fres_in* west M4  err_in* west M4
    tres_out* east M4  fres_out* east M4  err_out* east M4
    * south M5
  }
  set unmatched {}
  set pairs 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regsub {^(tres|fres|err)_in} $name {\1_out} partner]} {
      continue
    }
    incr pairs
    set other [$block findBTerm $partner]
    set box [pin_box $bterm]
    set other_box [expr {$other eq "NULL" ? "" : [pin_box $other]}]
    if {$box eq "" || $other_box eq "" || [$box yMin] != [$other_box yMin] || [$box yMax] != [$other_box yMax]} {
      lappend unmatched $name
    }
  }
  check "chain pin offsets" [expr {[llength $unmatched] == 0 && $pairs > 0}] \
    [expr {[llength $unmatched] == 0 ? "$pairs inputs at the height of their outputs" : "no matching output for [lrange $unmatched 0 9]"}]
  check_clock_pin clk

  check_layers M5 M5

  set macros [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]
  check "macros" [expr {$macros == 0}] "$macros in the tile"

  set expected [dict create]
  foreach chain {0 1 2 3} {
    dict set expected $chain [list clk {}]
  }
  set lengths [check_chains $expected]
  if {[llength $lengths] == 4} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check "chain balance" [expr {$spread <= 1}] "lengths [join $lengths {, }]"
  }
}

# Top
proc check_fxc_top_settings {} {
  check "routing layers" [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), limit M7"
  check "channel setting" [expr {$::env(TOP_CHANNEL) > 0 && $::env(TOP_CHANNEL) <= 10}] "TOP_CHANNEL $::env(TOP_CHANNEL) um, limit 10 um"
  check "pin layer settings" [expr {$::env(TOP_SIDE_PIN_LAYER) in {M4 M6} && $::env(TOP_SOUTH_PIN_LAYER) in {M5 M7}}] \
    "TOP_SIDE_PIN_LAYER $::env(TOP_SIDE_PIN_LAYER), TOP_SOUTH_PIN_LAYER $::env(TOP_SOUTH_PIN_LAYER), planned M4 or M6 and M5 or M7"
  set chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend chains $chain
  }
  set planned [list clk $chains mgmt_clk 16]
  check "scan groups" [expr {[list {*}$::env(SCAN_GROUPS)] eq $planned}] "SCAN_GROUPS $::env(SCAN_GROUPS), planned $planned"
}

# Twelve tiles in R0 on a grid of rows and columns, with channels of at
# most 10 um between neighbours. Returns the tiles' boxes by row and column,
# or nothing when a tile is missing or misplaced.
proc check_tile_array {} {
  global block units
  set tiles [dict create]
  set wrong {}
  for {set v 0} {$v < 4} {incr v} {
    for {set j 0} {$j < 3} {incr j} {
      set inst [$block findInst u_tile_r${v}_c${j}]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne "fxc_tile"} {
        lappend wrong "no fxc_tile u_tile_r${v}_c${j}"
        continue
      }
      dict set tiles $v $j [$inst getBBox]
      if {[$inst getOrient] ne "R0" || ![$inst isPlaced]} {
        lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
      }
    }
  }
  check "tile orientation" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? "12 tiles placed in R0" : [join $wrong "; "]}]
  if {[llength $wrong] > 0} {
    return ""
  }

  set gaps {}
  for {set v 0} {$v < 4} {incr v} {
    for {set j 0} {$j < 3} {incr j} {
      set box [dict get $tiles $v $j]
      if {$j < 2} {
        lappend gaps [expr {[[dict get $tiles $v [expr {$j + 1}]] xMin] - [$box xMax]}]
      }
      if {$v < 3} {
        lappend gaps [expr {[[dict get $tiles [expr {$v + 1}] $j] yMin] - [$box yMax]}]
      }
    }
  }
  set narrow [tcl::mathfunc::min {*}$gaps]
  set wide [tcl::mathfunc::max {*}$gaps]
  check "channels" [expr {$narrow > 0 && $wide <= 10 * $units}] \
    "[microns $narrow] to [microns $wide] um between tiles, limit 10 um"
  return $tiles
}

proc overlaps {box keep_out} {
  return [expr {[$box xMin] < [$keep_out xMax] && [$box xMax] > [$keep_out xMin]
    && [$box yMin] < [$keep_out yMax] && [$box yMax] > [$keep_out yMin]}]
}

# Keep-out
# The monitor's corner is the M7 obstruction that reaches the north-east
# corner of the die. M1 to M6 must be blocked over the same area, and no
# cell may overlap it, fill and taps included. Returns the box, or nothing
# when there is no such obstruction.
proc check_keep_out {tiles} {
  global block die units
  set keep_out ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set keep_out $box
    }
  }
  if {$keep_out eq ""} {
    check "keep-out" 0 "no M7 obstruction in the north-east corner"
    return ""
  }

  set tile_area [expr {double([[dict get $tiles 0 0] getDX]) * [[dict get $tiles 0 0] getDY]}]
  set ratio [expr {double([$keep_out getDX]) * [$keep_out getDY] / $tile_area}]
  set area [expr {double([$keep_out getDX]) * [$keep_out getDY] / ($units * $units)}]
  set missing {}
  for {set level 1} {$level <= 7} {incr level} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M$level" && [$box xMin] <= [$keep_out xMin] && [$box yMin] <= [$keep_out yMin]
          && [$box xMax] >= [$keep_out xMax] && [$box yMax] >= [$keep_out yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend missing M$level
    }
  }
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keep_out]} {
      lappend inside [$inst getName]
    }
  }
  check "keep-out size" [expr {$area >= 10000 && $area <= 12000 && abs([$keep_out getDX] / double($units) - 60) <= 1}] \
    [format "%s x %s um from (%s, %s), %.0f um2 (planned about 11,000 um2 and 60 um wide), %.2f tile outlines" \
      [microns [$keep_out getDX]] [microns [$keep_out getDY]] [microns [$keep_out xMin]] [microns [$keep_out yMin]] \
      $area $ratio]
  check "keep-out blockages" [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] == 0 ? "M1 to M7 blocked" : "not blocked on $missing"}]
  check "keep-out cells" [expr {[llength $inside] == 0}] \
    [expr {[llength $inside] == 0 ? "no cell inside" : "[llength $inside] cells inside, such as [lrange $inside 0 4]"}]

  set above {}
  foreach bterm [$block getBTerms] {
    set box [pin_box $bterm]
    if {[pin_edge $bterm] eq "east" && [$box yMax] > [$keep_out yMin]} {
      lappend above [$bterm getName]
    }
  }
  check "east pins" [expr {[llength $above] == 0}] \
    [expr {[llength $above] == 0 ? "all below the keep-out" : "beside the keep-out: [lrange $above 0 9]"}]
  return $keep_out
}

# Routing in the keep-out
# No shape on M1 to M7, or on the cuts between them, may overlap the
# keep-out: signal wires, special wires, the vias of both by each of their
# boxes, metal fill and pins. Vias from M7 up count by their M7 box. A
# shape that only touches the keep-out's edge is outside.
proc keep_out_layers {} {
  global tech
  set names {}
  for {set level 1} {$level <= 7} {incr level} {
    set metal [$tech findRoutingLayer $level]
    lappend names [$metal getName]
    if {$level < 7} {
      lappend names [[$metal getUpperLayer] getName]
    }
  }
  return $names
}

# Boxes of a via on the checked layers that overlap the keep-out, placed at
# the via's origin
proc via_inside {via origin keep_out layers} {
  lassign $origin x y
  set found {}
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $layers && [$box xMin] + $x < [$keep_out xMax] && [$box xMax] + $x > [$keep_out xMin]
        && [$box yMin] + $y < [$keep_out yMax] && [$box yMax] + $y > [$keep_out yMin]} {
      lappend found $layer
    }
  }
  return [lsort -unique $found]
}

proc note_shape {category what layer x y} {
  upvar 1 found found
  dict lappend found $category [format "%s on %s at (%s, %s)" $what $layer [microns $x] [microns $y]]
}

proc check_keep_out_routing {keep_out} {
  global block
  set layers [keep_out_layers]
  set found [dict create wires {} vias {} "special wires" {} "special vias" {} fill {} pins {}]

  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set wires 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wires
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set inside [via_inside $via [$shape getViaXY] $keep_out $layers]
          if {[llength $inside] > 0} {
            note_shape vias "[$net getName] [$via getName]" [join $inside /] [$shape xMin] [$shape yMin]
          }
        } elseif {[[$shape getTechLayer] getName] in $layers && [overlaps $shape $keep_out]} {
          note_shape wires [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin]
        }
      }
    }
  }

  set special 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr special
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set inside [via_inside $via [$box getViaXY] $keep_out $layers]
          if {[llength $inside] > 0} {
            note_shape "special vias" "[$net getName] [$via getName]" [join $inside /] [$box xMin] [$box yMin]
          }
        } elseif {[[$box getTechLayer] getName] in $layers && [overlaps $box $keep_out]} {
          note_shape "special wires" [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin]
        }
      }
    }
  }

  foreach fill [$block getFills] {
    set rect [$fill getRect]
    if {[[$fill getTechLayer] getName] in $layers && [overlaps $rect $keep_out]} {
      note_shape fill fill [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin]
    }
  }

  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] in $layers && [overlaps $box $keep_out]} {
          note_shape pins [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin]
        }
      }
    }
  }

  set span "[lindex $layers 0] to [lindex $layers end]"
  set totals [dict create wires "$wires routed nets" vias "$wires routed nets" "special wires" "$special special shapes" \
    "special vias" "$special special shapes" fill "[llength [$block getFills]] fill shapes" pins "[llength [$block getBTerms]] pins"]
  dict for {category shapes} $found {
    check "keep-out $category" [expr {[llength $shapes] == 0}] \
      [expr {[llength $shapes] == 0 ? "none on $span inside, of [dict get $totals $category]" \
        : "[llength $shapes] inside, such as [join [lrange $shapes 0 2] {; }]"}]
  }
}

proc check_fxc_top {} {
  global block die units tech
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check "outline" [expr {$aspect >= 1.55 && $aspect <= 1.65}] \
    [format "%s x %s um, %.3f:1, target about 1.6:1" [microns [$die dx]] [microns [$die dy]] $aspect]

  set tiles [check_tile_array]
  if {$tiles eq ""} {
    return
  }
  check_keep_out $tiles

  check_pin_sides {
    smp_* west {M4 M6}
    cs_* east {M4 M6}  fdec_* east {M4 M6}
    * south {M5 M7}
  }
  check_clock_pin clk
  check_layers M7 ""

  # Chain c takes tile chains 3c to 3c+2 and then its top flops, tile chain
  # n being chain n mod 4 of tile n div 4, and tile t sitting in row t div 3,
  # column t mod 3.
  set expected [dict create]
  for {set chain 0} {$chain < 16} {incr chain} {
    set want {}
    for {set n [expr {3 * $chain}]} {$n < 3 * $chain + 3} {incr n} {
      set tile [expr {$n / 4}]
      lappend want [list u_tile_r[expr {$tile / 3}]_c[expr {$tile % 3}] [expr {$n % 4}]]
    }
    dict set expected $chain [list clk $want]
  }
  dict set expected 16 [list mgmt_clk {}]
  set lengths [check_chains $expected]
  if {[llength $lengths] == 17} {
    set segments [lrange $lengths 0 15]
    set spread [expr {[tcl::mathfunc::max {*}$segments] - [tcl::mathfunc::min {*}$segments]}]
    check "segment balance" [expr {$spread <= 1}] \
      "[tcl::mathfunc::min {*}$segments] to [tcl::mathfunc::max {*}$segments] top flops on each clk chain"
  }
}

# The stock final report deletes the routing obstructions, so the routed
# top takes them back from the floorplan that made them, whose die must be
# the same.
proc restore_obstructions {def} {
  global block tech
  set db [odb::dbDatabase_create]
  foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    odb::read_lef $db $lef
  }
  set floorplan [[odb::read_def [$db getTech] $def] getBlock]
  set die [$block getDieArea]
  set floorplan_die [$floorplan getDieArea]
  set same [expr {[$die xMin] == [$floorplan_die xMin] && [$die yMin] == [$floorplan_die yMin]
    && [$die xMax] == [$floorplan_die xMax] && [$die yMax] == [$floorplan_die yMax]}]
  set obstructions [$floorplan getObstructions]
  check "floorplan" [expr {$same && [llength $obstructions] > 0}] \
    "[llength $obstructions] routing obstructions taken from $def[expr {$same ? "" : ", whose die differs"}]"
  foreach obstruction $obstructions {
    set box [$obstruction getBBox]
    odb::dbObstruction_create $block [$tech findLayer [[$box getTechLayer] getName]] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The routed top is held to its tile array and keep-out alone.
proc check_fxc_top_routed {} {
  if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
    restore_obstructions $::env(CHECK_FLOORPLAN_DEF)
  }
  set tiles [check_tile_array]
  if {$tiles eq ""} {
    return
  }
  set keep_out [check_keep_out $tiles]
  if {$keep_out ne ""} {
    check_keep_out_routing $keep_out
  }
}

# Settings, then the placed design where there is one, or else the routed top
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {!($stage eq "placed" && $level in {fxc_tile fxc_top}) && !($stage eq "routed" && $level eq "fxc_top")} {
  puts "FAIL  no check of the $stage $level"
  exit 1
}
if {$stage eq "placed"} {
  puts "Floorplan and scan check of $level"
  check_${level}_settings
} else {
  puts "Tile array and keep-out check of the routed $level"
}

if {$::env(CHECK_DEF) eq "" && $stage eq "placed"} {
  puts "$level: no placed DEF, so only the settings are checked"
} elseif {$::env(CHECK_DEF) eq ""} {
  check "design" 0 "no routed DEF given"
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set units [$block getDefUnits]
  set die [$block getDieArea]
  puts "$level $stage, $::env(CHECK_DEF)"
  if {[$block getName] ne $level} {
    check "design" 0 "the DEF holds [$block getName]"
  } elseif {$stage eq "placed"} {
    check_${level}
  } else {
    check_${level}_routed
  }
}

if {$failures > 0} {
  puts "$level: $failures of $checks checks failed"
  exit 1
}
puts "$level: all $checks checks passed"
