# Release 1.2 power recovery on the release 1.1 ECO top
#
# The routed ECO top is timed with release 1.2's tile views. Its own cells
# take faster threshold twins on paths under the margin, then slower ones
# where slack allows. Nothing is placed, moved or routed.

source [file join [file dirname [info script]] power_procs.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_start.odb 7_start.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_start.spef
}

puts "\nECO top with release 1.2's tile views"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Paths that the new tile's views leave short are mended first, so that
# the recovery keeps the margin everywhere.
power_repair_setup $::env(POWER_SETUP_MARGIN_PS)
power_swap_vt $::env(POWER_SETUP_MARGIN_PS) $::env(POWER_HOLD_MARGIN_PS)

puts "\nAfter the threshold swap"
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb

write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
