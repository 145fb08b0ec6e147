# Procedures shared by the tile's and the top's hooks

# Geometry
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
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

proc is_tie {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Scan: first placement
# The chains are cut by location, so the cells need places first. Where most
# of them have none yet, a quick placement for wire length alone gives them.
proc scan_place_first {} {
  set unplaced 0
  set movable 0
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# Scan flops of each clock in SCAN_GROUPS, in the database's order
proc scan_flops_by_clock {groups} {
  set by_clock [dict create]
  foreach clock [dict keys $groups] {
    dict set by_clock $clock {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $by_clock $clock]} {
      utl::error FLW 920 "Scan flop [$inst getName] is clocked from '$clock', which has no chain."
    }
    dict lappend by_clock $clock $inst
  }
  return $by_clock
}

# Chain end
# The last flop must not drive a port, nor match a pattern of SCAN_AVOID_LAST
# (the first stage of a synchronizer), so the nearest earlier one that may
# end the chain moves to the end instead.
proc scan_order_end {number order} {
  set avoid_last [expr {[info exists ::env(SCAN_AVOID_LAST)] ? $::env(SCAN_AVOID_LAST) : {}}]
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
  return [concat [lreplace $order $j $j] [list [lindex $order $j]]]
}

# Ties left without loads
proc remove_unloaded_ties {ties} {
  foreach tie [lsort -unique $ties] {
    set output [$tie getFirstOutput]
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

# Chain trace
# A chain is traced back from the net at its end, through buffers, flop to
# flop over SI, until its head net. It must hold exactly the flops of its
# order, none of which may lie on another chain ('seen' names the flops of
# the chains traced before).
proc scan_trace {number net head order seen_name} {
  upvar $seen_name seen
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
}

proc scan_check_all {seen} {
  set flop_total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      incr flop_total
    }
  }
  if {[dict size $seen] != $flop_total} {
    utl::error FLW 931 "[dict size $seen] of $flop_total scan flops are on chains."
  }
}

# Repair after the clock tree
# The SDC places its port delays at the registers' mean clock arrival,
# which exists only once the tree is built. The stock step has lost
# SDC_FILE by this point, so the flow's own variable names it.
proc cts_read_sdc {sdc} {
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

proc cts_report {} {
  report_clock_skew -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Setup, then hold, at both corners, and legal places for the new buffers
proc cts_repair {} {
  repair_timing_helper -setup
  repair_timing_helper -hold
}

proc cts_legalize {} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  cts_report
  report_tns -digits 1
}

# ECO: the routed database
# The SDC is read again on the routed tree, so the port delays sit at the
# registers' mean clock arrival as sign-off places them. A load set after
# read_spef is timed wrongly until the SPEF is read again, hence the second
# read. A script of our own gets no dont-use list from the flow. Without it
# the hold repair took the platform's weak delay cells, one of which broke
# the slew limit on a long wire.
proc eco_read_spefs {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

proc eco_load {sdc} {
  uplevel #0 {source $::env(SCRIPTS_DIR)/load.tcl}
  load_design 6_final.odb 6_final.sdc
  set_dont_use $::env(DONT_USE_CELLS)
  eco_read_spefs
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  set_propagated_clock [all_clocks]
  eco_read_spefs
}

proc eco_report {title} {
  puts "\n$title"
  foreach corner $::env(CORNERS) {
    puts "Corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_clock_skew -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Misses that the ECO must repair, as a dict of setup, hold and limits
proc eco_misses {} {
  set misses [dict create \
    setup [expr {[sta::worst_slack -max] < 0}] \
    hold [expr {[sta::worst_slack -min] < 0}] \
    limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
      + [sta::max_fanout_violation_count]}]]
  puts [format "ECO: setup %s, hold %s, %d slew, capacitance or fanout violations" \
    [expr {[dict get $misses setup] ? "missed" : "met"}] [expr {[dict get $misses hold] ? "missed" : "met"}] \
    [dict get $misses limits]]
  return $misses
}

# Masters by instance name, before the repairs
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Only new and resized cells move
# Cells that kept their place and size are locked while the rest are
# legalized. Where that leaves no room, every cell may move.
proc eco_legalize {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set stuck [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$stuck} {
    puts "Legalization with locked cells failed ($message), so every cell may move."
    detailed_placement
  }
  check_placement -verbose
}

# Nets whose pins changed or moved are routed again, then fill
proc eco_route {} {
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

proc eco_write {folder} {
  write_db $folder/6_1_fill.odb
  write_sdc -no_timestamp $folder/6_1_fill.sdc
}
