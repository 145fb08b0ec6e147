# Timing repair once the top's clock tree stands

# Port budgets against the built tree
# The SDC places its port delays at the registers' mean clock arrival,
# which exists only now. The stock step has lost SDC_FILE by this point.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1 -include_internal_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Port buffers
# Sign-off wants a buffer at every port that switches. Setup repair removed
# the one in front of the mgmt_rst_n synchronizer, so the buffers next to
# the ports are held for the repair.
set port_buffers {}
foreach port [get_ports *] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_buffer]} {
      lappend port_buffers $cell
    }
  }
}
set_dont_touch $port_buffers

# Clock buffers
# With the port buffers held, the repair moved the tiles' leaf clock
# buffers up to 123 um from their pins, so the tree is fixed in place too.
set clock_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_buffers $inst
      $inst setPlacementStatus FIRM
      break
    }
  }
}

# Setup, then hold, at both corners
repair_timing_helper -setup
repair_timing_helper -hold
unset_dont_touch $port_buffers
foreach inst $clock_buffers {
  $inst setPlacementStatus PLACED
}

# Legal places for the new buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
