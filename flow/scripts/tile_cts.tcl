# Timing repair once the clock tree stands

source [file join [file dirname [info script]] flow_procs.tcl]
cts_read_sdc $::env(TILE_FLOW_SDC)
cts_report

cts_repair
cts_legalize
