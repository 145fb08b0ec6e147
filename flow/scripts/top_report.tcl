# Placed top report: outline, regions, channels, setup at SS, congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(TOP_REPORT)
set out [open $report w]
set block [ord::get_db_block]
set units [$block getDefUnits]

proc microns {value} {
  upvar 1 units units
  return [expr {$value / double($units)}]
}

proc area_um2 {box} {
  upvar 1 units units
  return [expr {[$box getDX] * double([$box getDY]) / ($units * $units)}]
}

proc overlap {box x0 y0 x1 y1} {
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Outline and tiles
set die [$block getDieArea]
puts $out "Placed top"
puts $out [format "  die                %.3f x %.3f um, %.2f:1" [microns [$die dx]] [microns [$die dy]] \
  [expr {double([$die dx]) / [$die dy]}]]
puts $out "  tiles"
for {set v 0} {$v < 4} {incr v} {
  for {set j 0} {$j < 3} {incr j} {
    set inst [$block findInst u_tile_r${v}_c${j}]
    set box [$inst getBBox]
    puts $out [format "    %-14s at (%8.3f, %8.3f) um, %s, %s" [$inst getName] [microns [$box xMin]] \
      [microns [$box yMin]] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    puts $out [format "  keep-out           (%.3f, %.3f) to (%.3f, %.3f) um, %.0f um2, M1 to M7 blocked" \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [area_um2 $box]]
  }
}

# Regions and channels
# Utilization is the region's cells over its rows, taps taken out of both.
puts $out "\nRegions"
puts $out [format "  %-8s %7s %10s %10s %8s" region cells cell_um2 free_um2 util]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set rows 0.0
  foreach row [$block getRows] {
    set rows [expr {$rows + [overlap [$row getBBox] $x0 $y0 $x1 $y1]}]
  }
  set taps 0.0
  set cells 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + [overlap [$inst getBBox] $x0 $y0 $x1 $y1]}]
    }
  }
  foreach inst [$region getRegionInsts] {
    set cells [expr {$cells + [area_um2 [$inst getBBox]]}]
    incr count
  }
  set free [expr {($rows - $taps) / ($units * $units)}]
  puts $out [format "  %-8s %7d %10.1f %10.1f %7.1f%%" [$region getName] $count $cells $free [expr {100 * $cells / $free}]]
}

set outside 0
set outside_area 0.0
set channel_cells [dict create repeaters 0 ties 0 registers 0 logic 0]
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
  if {[$inst getRegion] ne "NULL"} {
    continue
  }
  incr outside
  set outside_area [expr {$outside_area + [area_um2 [$inst getBBox]]}]
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set name [$master getName]
      if {[$master isSequential]} {
        dict incr channel_cells registers
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        dict incr channel_cells repeaters
      } elseif {[string match TIE* $name]} {
        dict incr channel_cells ties
      } else {
        dict incr channel_cells logic
      }
      break
    }
  }
}
puts $out [format "  outside regions    %d cells, %.1f um2" $outside $outside_area]
puts $out [format "  in channels        %d buffers or inverters, %d ties, %d registers, %d other cells" \
  [dict get $channel_cells repeaters] [dict get $channel_cells ties] [dict get $channel_cells registers] \
  [dict get $channel_cells logic]]
puts $out [format "  SLVT share         %.1f%% of %d cells" [expr {100.0 * $slvt_count / $cell_count}] $cell_count]

# Scan chains
# Each chain is traced back from its end, through buffers and the top's
# flops, to a tile's scan output or the scan-in port. Chain c must run from
# scan_in[c] through tile chains 3c to 3c + 2 and then its top segment, tile
# chain n being chain n % 4 of tile n / 4. Chain 16 holds top flops alone.
proc trace_back {net} {
  set flops 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $flops [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $flops "open at [$net getName]"]
    }
    set inst [$driver getInst]
    if {[$inst isBlock]} {
      return [list $flops "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr flops
      set net [[$inst findITerm SI] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [list $flops "logic at [$inst getName]"]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc tile_pin {number direction} {
  set tile [expr {$number / 4}]
  return [list u_tile_r[expr {$tile / 3}]_c[expr {$tile % 3}] scan_${direction}\[[expr {$number % 4}]\]]
}

puts $out "\nScan chains"
set broken 0
for {set chain 0} {$chain < 17} {incr chain} {
  set source "scan_in\[$chain\]"
  set hops {}
  if {$chain < 16} {
    for {set n [expr {3 * $chain}]} {$n < 3 * $chain + 3} {incr n} {
      lassign [tile_pin $n in] inst_name pin
      lappend hops [list [[[$block findInst $inst_name] findITerm $pin] getNet] $source]
      lassign [tile_pin $n out] inst_name pin
      set source $inst_name/$pin
    }
  }
  lappend hops [list [[$block findBTerm "scan_out\[$chain\]"] getNet] $source]

  set flops 0
  set faults {}
  foreach hop $hops {
    lassign $hop net expected
    lassign [trace_back $net] count found
    incr flops $count
    if {$found ne $expected} {
      lappend faults "$found where $expected should be"
    }
    if {$count > 0 && $hop ne [lindex $hops end]} {
      lappend faults "$count top flops behind $expected"
    }
  }
  if {[llength $faults] > 0} {
    incr broken
  }
  set tiles [expr {$chain < 16 ? [format "tile chains %d to %d, then " [expr {3 * $chain}] [expr {3 * $chain + 2}]] : ""}]
  puts $out [format "  %-3d %s%d top flops%s" $chain $tiles $flops [expr {[llength $faults] ? ", BROKEN: [join $faults {; }]" : ""}]]
}
puts $out "  chains not as specified: $broken"
close $out

# Setup at SS
proc report_class {title args} {
  upvar 1 report report
  set file [open $report a]
  puts $file "\n$title"
  close $file
  report_checks -path_delay max -corner slow {*}$args -fields {fanout cap slew} -digits 1 >> $report
}

set file [open $report a]
puts $file "\nSetup at SS"
puts $file [format "  worst slack        %.1f ps" [worst_slack -max -corner slow]]
puts $file [format "  total negative     %.1f ps" [total_negative_slack -max -corner slow]]
close $file
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 >> $report

set tile_inputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == input"]
set tile_outputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == output"]
report_class "Worst path into a tile" -to $tile_inputs
report_class "Worst path out of a tile" -through $tile_outputs
report_class "Error return, east to west" -from [get_cells u_error_unit_r*.error_*] \
  -to [get_cells {u_error_unit_r*.err_valid* u_error_unit_r*.err\[*}]
report_class "Final decisions into rows 1 to 3" \
  -to [get_pins {u_tile_r1_c*/fdec_* u_tile_r2_c*/fdec_* u_tile_r3_c*/fdec_*}]
report_class "Tentative decisions into rows 1 to 3" \
  -to [get_pins {u_tile_r1_c*/tdec_* u_tile_r2_c*/tdec_* u_tile_r3_c*/tdec_*}]
report_class "Final decision to the FIFO pop" -from [get_cells u_final_input.pop_q*]
report_class "Configuration into the tiles" -to [get_pins {u_tile_*/cfg_* u_tile_*/rdbk_tap*}]
report_class "Cancelled samples from column 2" -through [get_pins {u_tile_r*_c2/tres_out*}]

# Congestion
# The report never writes the database, so this global route is a trial.
global_route -allow_congestion -verbose
