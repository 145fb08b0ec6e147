# Regions for the strips' logic and soft blockages over the channels

set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set channel [expr {round($::env(TOP_CHANNEL) * $units)}]
set west_width [expr {[[[$block findInst u_tile_r0_c0] getBBox] xMin] - $channel}]
set south_height [expr {[[[$block findInst u_tile_r0_c0] getBBox] yMin] - $channel}]

# Tile array and keep-out
set column_west {}
set column_east {}
for {set j 0} {$j < 3} {incr j} {
  set box [[$block findInst u_tile_r0_c${j}] getBBox]
  lappend column_west [$box xMin]
  lappend column_east [$box xMax]
}
set row_south {}
set row_north {}
for {set v 0} {$v < 4} {incr v} {
  set box [[$block findInst u_tile_r${v}_c0] getBBox]
  lappend row_south [$box yMin]
  lappend row_north [$box yMax]
}

set east_x $die_width
set keep_out_y $die_height
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set east_x [expr {min($east_x, [$box xMin])}]
  set keep_out_y [expr {min($keep_out_y, [$box yMin])}]
}
set blocked_y $die_height
foreach blockage [$block getBlockages] {
  set blocked_y [expr {min($blocked_y, [[$blockage getBBox] yMin])}]
}

# Regions
# Each strip holds a fence along the die edge for its units, and the strip's
# inner part, beside the channels, stays free. The registers that carry a
# signal across the array (decision skew and distribution, per-row resets,
# tile configuration) belong to no region and settle there along their path,
# with the port buffers and later the clock and repair buffers. Patterns are
# matched against names with the backslashes of escaped brackets taken out.
set free [expr {round($::env(TOP_FREE_WIDTH) * $units)}]
set regions {}

proc make_region {name box include exclude} {
  upvar 1 block block regions regions
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set matches [dict create]
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    set member 0
    foreach pattern $include {
      if {[string match $pattern $plain]} {
        dict incr matches $pattern
        set member 1
      }
    }
    foreach pattern $exclude {
      if {[string match $pattern $plain]} {
        dict incr matches $pattern
        set member 0
      }
    }
    if {$member} {
      $region addInst $inst
    }
  }
  foreach pattern [concat $include $exclude] {
    if {![dict exists $matches $pattern]} {
      utl::error FLW 805 "Region $name: $pattern matches no instance."
    }
  }
  lappend regions $region
}

make_region west [list 0 $south_height [expr {$west_width - $free}] $die_height] {
  u_sample_input.*
  u_align_fifo.*
  {u_error_unit_r*.err\[*}
  u_error_unit_r*.err_valid*
  u_reset.rst_b_west*
} {
  u_sample_input.g_row*
}

make_region south [list 0 0 $east_x [expr {$south_height - $free}]] {
  u_packet_port.*
  u_parser.*
  u_reset.*
} {
  u_parser.mu_stage_q*
  u_parser.mu_pin_q*
  u_parser.freeze_stage_q*
  u_parser.freeze_pin_q*
  u_reset.rst_b_*
}

make_region east [list [expr {$east_x + $free}] 0 $die_width $keep_out_y] {
  u_final_input.*
  u_output_stage.*
  u_error_unit_r*.error_*
  u_reset.rst_b_east*
} {
  u_final_input.g_row*
}

# Logic between the registers
# Only registers keep their module's name, so each unnamed cell joins the
# region of the nearest named register, by a breadth-first walk over the
# nets. The walk stops at other registers, at the tiles and at nets of more
# than 32 pins (clocks, resets, scan enable, FIFO write data).
set owner [dict create]
set queue {}
foreach region $regions {
  foreach inst [$region getRegionInsts] {
    dict set owner [$inst getName] $region
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set region [dict get $owner [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[dict exists $owner [$cell getName]] || [$cell isBlock] || [[$cell getMaster] isSequential]} {
          continue
        }
        dict set owner [$cell getName] $region
        $region addInst $cell
        lappend next $cell
      }
    }
  }
  set queue $next
}

foreach region $regions {
  set area 0.0
  foreach inst [$region getRegionInsts] {
    set box [$inst getBBox]
    set area [expr {$area + [$box getDX] * [$box getDY] / double($units * $units)}]
  }
  set box [lindex [$region getBoundaries] 0]
  puts [format "Region %-6s %6d cells, %7.1f um2 in %7.1f um2" [$region getName] \
    [llength [$region getRegionInsts]] $area [expr {[$box getDX] * [$box getDY] / double($units * $units)}]]
}

# Channels
# The rows stay, so that timing repair can put repeaters there, while soft
# blockages keep the global placer's cells out. They are made after the
# floorplan step because its rows leave out the area of any blockage, soft
# ones too.
set channel_boxes [list \
  [list $west_width $south_height [lindex $column_west 0] $die_height] \
  [list [lindex $column_east 2] $south_height $east_x $blocked_y]]
for {set j 0} {$j < 2} {incr j} {
  lappend channel_boxes [list [lindex $column_east $j] $south_height [lindex $column_west [expr {$j + 1}]] $die_height]
}
for {set v 0} {$v < 4} {incr v} {
  set below [expr {$v == 0 ? $south_height : [lindex $row_north [expr {$v - 1}]]}]
  lappend channel_boxes [list $west_width $below $east_x [lindex $row_south $v]]
}
foreach box $channel_boxes {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}
