# Timing view of the routed tile at one corner, and its abstract

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_view.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

report_clock_latency -digits 1
write_timing_model -library_name fxc_tile_$::env(CORNERS) $::env(RESULTS_DIR)/fxc_tile_$::env(CORNERS).lib

if {$::env(TILE_VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/fxc_tile.lef
}
