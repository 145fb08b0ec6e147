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

# Setup, then hold, at both corners
repair_timing_helper -setup
repair_timing_helper -hold

# Legal places for the new buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
