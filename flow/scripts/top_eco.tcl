# Last repairs on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Extracted wires at both corners
# The flow SDC is read again on the routed tree, so the port delays sit at
# the registers' mean clock arrival. A load set after read_spef is timed
# wrongly until the SPEF is read again, hence the second read.
proc read_corners {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

read_corners
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
read_corners

proc report_eco {title} {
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

report_eco "Routed top before the ECO"

set setup_missed [expr {[sta::worst_slack -max] < 0}]
set hold_missed [expr {[sta::worst_slack -min] < 0}]
set limits_missed [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts [format "ECO: setup %s, hold %s, %d slew, capacitance or fanout violations" \
  [expr {$setup_missed ? "missed" : "met"}] [expr {$hold_missed ? "missed" : "met"}] $limits_missed]

if {$setup_missed || $hold_missed || $limits_missed > 0} {
  set block [ord::get_db_block]

  # Repairs on the routed database
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  if {$limits_missed > 0} {
    repair_design
  }
  if {$setup_missed} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold_missed} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }

  # Legalize only new and resized cells
  # Every other cell is locked for the legalizer. If that leaves no room,
  # the legalizer may move any cell.
  set locked {}
  foreach inst [$block getInsts] {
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
    puts "Legalization with locked cells failed ($message), so any cell may move."
    detailed_placement
  }
  check_placement -verbose

  # Nets whose pins changed or moved
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  estimate_parasitics -global_routing
  report_eco "Top after the ECO, wires estimated"
}

write_db $::env(TOP_ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(TOP_ECO_RESULTS)/6_1_fill.sdc
