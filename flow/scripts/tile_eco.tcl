# Last repairs on the routed tile

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Cells for the repairs
# A script of our own gets no dont-use list from the flow. Without it the
# hold repair took the platform's weak delay cells, one of which broke the
# slew limit on a long wire.
set_dont_use $::env(DONT_USE_CELLS)

# Extracted wires at both corners
# The SDC is read again on the routed tree, so its port delays sit at the
# registers' mean clock arrival as sign-off places them. A load set after
# read_spef is timed wrongly until the SPEF is read again.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

read_parasitics
set ::clock_tree_built 1
source $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Timing before the ECO
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -format end -group_path_count 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 3
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set setup_misses [expr {[sta::worst_slack -max] < 0}]
set hold_misses [expr {[sta::worst_slack -min] < 0}]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "ECO: setup [expr {$setup_misses ? "misses" : "met"}], hold [expr {$hold_misses ? "misses" : "met"}],\
  $limit_misses slew, capacitance or fanout violations"

if {$setup_misses || $hold_misses || $limit_misses > 0} {
  # Fillers out, so that repair and legalization have room
  remove_fillers
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  if {$limit_misses > 0} {
    repair_design
  }
  if {$setup_misses} {
    repair_timing -setup -setup_margin 0 -verbose
  }
  if {$hold_misses} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }

  # Only new and resized cells move
  # Cells that kept their place and size are locked while the rest are
  # legalized. Where that leaves no room, every cell may move.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "Legalization with locked cells failed ($message), so every cell may move."
    detailed_placement
  }
  check_placement -verbose

  # Nets whose pins changed or moved are routed again
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

write_db $::env(TILE_ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(TILE_ECO_RESULTS)/6_1_fill.sdc
