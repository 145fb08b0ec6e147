# Timing repair once the clock tree stands, then power recovery

source [file join [file dirname [info script]] flow_procs.tcl]
cts_read_sdc $::env(TILE_FLOW_SDC)
cts_report

cts_repair

# Slack over the margin goes to smaller and slower cells, while they can
# still be placed and routed anew.
repair_timing -recover_power 100 -setup_margin $::env(TILE_POWER_SETUP_MARGIN) -verbose
cts_report

cts_legalize
