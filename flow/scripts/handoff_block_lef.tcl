# Abstract LEF of the routed top for chip integration

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set supply_layers {M8 M9}

proc microns {value} {
  global units
  set text [format %.4f [expr {$value / double($units)}]]
  return [string trimright [string trimright $text 0] .]
}

proc rect_line {indent box} {
  return "$indent RECT  [join [lmap value $box {microns $value}] { }] ;"
}

# Every used layer is obstructed over the whole die, except for what is
# replaced below.
set abstract $::env(HANDOFF_LEF).abstract
write_abstract_lef -bloat_occupied_layers $abstract

# Supply straps
set straps [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 901 "The block has no $net_name net."
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $supply_layers} {
        dict lappend straps "$net_name $layer" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $straps "$net_name $layer"]} {
      utl::error FLW 902 "$net_name has no straps on $layer."
    }
  }
}

# The supply pins are written as their straps below, so every pin shape of
# the database must lie on one.
proc on_strap {net_name layer x0 y0 x1 y1} {
  global straps
  if {![dict exists $straps "$net_name $layer"]} {
    return 0
  }
  foreach strap [dict get $straps "$net_name $layer"] {
    lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
    if {$x0 >= $strap_x0 && $y0 >= $strap_y0 && $x1 <= $strap_x1 && $y1 <= $strap_y1} {
      return 1
    }
  }
  return 0
}

foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 906 "The block has no $net_name pin."
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![on_strap $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        utl::error FLW 907 "A $net_name pin shape on $layer at ([microns [$box xMin]], [microns [$box yMin]]) um lies on no M8 or M9 strap."
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getName] in {VDD VSS}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $supply_layers} {
        utl::error FLW 903 "[$net getName] has a special wire on [[$box getTechLayer] getName], which only the supplies may use."
      }
    }
  }
}

# Free area of a layer: the die less the boxes, as x slabs joined where
# neighbours share their y span
proc free_area {boxes die_box} {
  lassign $die_box die_x0 die_y0 die_x1 die_y1
  set edges [list $die_x0 $die_x1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend edges [expr {max($die_x0, min($die_x1, $x0))}] [expr {max($die_x0, min($die_x1, $x1))}]
  }
  set edges [lsort -integer -unique $edges]
  set free {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set y $die_y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {min($y0, $die_y1) > $y} {
        lappend free [list $left $y $right [expr {min($y0, $die_y1)}]]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $die_y1} {
      lappend free [list $left $y $right $die_y1]
    }
  }
  set joined {}
  foreach box [lsort -integer -index 1 [lsort -integer -index 3 [lsort -integer -index 0 $free]]] {
    set last [lindex $joined end]
    if {$last ne "" && [lindex $last 1] == [lindex $box 1] && [lindex $last 3] == [lindex $box 3]
        && [lindex $last 2] == [lindex $box 0]} {
      lset joined end 2 [lindex $box 2]
    } else {
      lappend joined $box
    }
  }
  return $joined
}

# Layer obstructions of the database, the keep-out among them
set obstructions [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Read the abstract
set file [open $abstract]
set lines [split [string trimright [read $file] \n] \n]
close $file

set head {}
set pins {}
set pin_lines [dict create]
set layers {}
set layer_lines [dict create]
set tail {}
set part head
foreach line $lines {
  switch -regexp -matchvar match -- $line {
    {^  PIN (\S+)$} {
      set part pin
      set pin [lindex $match 1]
      lappend pins $pin
      dict set pin_lines $pin [list $line]
    }
    {^  OBS$} {
      set part obs
    }
    {^    LAYER (\S+) ;$} {
      if {$part eq "obs"} {
        set layer [lindex $match 1]
        lappend layers $layer
        dict set layer_lines $layer {}
      } else {
        dict lappend pin_lines $pin $line
      }
    }
    {^  END$} {
      set part tail
    }
    default {
      switch $part {
        head { lappend head $line }
        pin { dict lappend pin_lines $pin $line }
        obs { dict lappend layer_lines $layer $line }
        tail { lappend tail $line }
      }
    }
  }
}
if {[llength $pins] == 0 || [llength $layers] == 0 || [llength $tail] == 0} {
  utl::error FLW 904 "$abstract is not laid out as expected: [llength $pins] pins, [llength $layers] obstruction layers."
}

# Supply pins
# Each supply is one port made of its M8 and M9 straps, so that the chip's
# grid can join them anywhere over the block and at the die edge. The bump
# sites of the block's own pins all lie on these straps.
foreach net_name {VDD VSS} {
  if {$net_name ni $pins} {
    utl::error FLW 905 "The abstract has no pin $net_name."
  }
  set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  set text [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
  foreach layer $supply_layers {
    lappend text "      LAYER $layer ;"
    foreach box [dict get $straps "$net_name $layer"] {
      lappend text [rect_line "       " $box]
    }
  }
  lappend text "    END" "  END $net_name"
  dict set pin_lines $net_name $text
}

# Obstructions
# The keep-out is written out on its own layers on top of the whole-die
# rectangles, so that it can be read from the abstract. On M8 and M9 only
# the gaps between the straps are obstructed, which leaves the supplies as
# the only metal there, over the keep-out too.
foreach layer [dict keys $obstructions] {
  if {$layer ni $layers} {
    lappend layers $layer
    dict set layer_lines $layer {}
  }
  foreach box [dict get $obstructions $layer] {
    dict lappend layer_lines $layer [rect_line "    " $box]
  }
}
foreach layer $supply_layers {
  if {$layer ni $layers} {
    lappend layers $layer
  }
  set boxes [concat [dict get $straps "VDD $layer"] [dict get $straps "VSS $layer"]]
  dict set layer_lines $layer [lmap box [free_area $boxes $die_box] {rect_line "    " $box}]
}

# Write
set file [open $::env(HANDOFF_LEF) w]
puts $file [join $head \n]
foreach pin $pins {
  puts $file [join [dict get $pin_lines $pin] \n]
}
puts $file "  OBS"
foreach layer $layers {
  puts $file "    LAYER $layer ;"
  foreach line [dict get $layer_lines $layer] {
    puts $file $line
  }
}
puts $file "  END"
puts $file [join $tail \n]
close $file
file delete $abstract

puts "Abstract of [$block getName]: [llength $pins] pins, obstructions on [llength $layers] layers"
foreach layer $supply_layers {
  puts "  $layer: [llength [dict get $straps "VDD $layer"]] VDD and [llength [dict get $straps "VSS $layer"]] VSS straps"
}
dict for {layer boxes} $obstructions {
  puts "  $layer: [llength $boxes] obstructions of the database, such as ([join [lmap value [lindex $boxes 0] {microns $value}] {, }]) um"
}

# Supply shapes past the die, which the abstract's obstructions include
set outside [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set past [expr {max([$die xMin] - [$box xMin], [$die yMin] - [$box yMin], [$box xMax] - [$die xMax], [$box yMax] - [$die yMax])}]
      if {$past > 0} {
        set key "$net_name [[$box getTechLayer] getName]"
        dict set outside $key [expr {[dict exists $outside $key] ? max($past, [dict get $outside $key]) : $past}]
      }
    }
  }
}
dict for {key past} $outside {
  puts "  note: $key shapes reach [microns $past] um past the die"
}

