# Last repairs on the routed tile

source [file join [file dirname [info script]] flow_procs.tcl]
eco_load $::env(TILE_FLOW_SDC)

eco_report "Routed tile before the ECO"
set misses [eco_misses]

if {[dict get $misses setup] || [dict get $misses hold] || [dict get $misses limits] > 0} {
  # Fillers out, so that repair and legalization have room
  remove_fillers
  set masters [eco_masters]
  global_route -start_incremental

  if {[dict get $misses limits] > 0} {
    repair_design
  }
  if {[dict get $misses setup]} {
    repair_timing -setup -setup_margin 0 -verbose
  }
  if {[dict get $misses hold]} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }

  eco_legalize $masters
  eco_route
}

eco_write $::env(TILE_ECO_RESULTS)
