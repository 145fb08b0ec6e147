# Last repairs on the routed tile, then threshold voltage by slack

source [file join [file dirname [info script]] power_procs.tcl]
source [file join [file dirname [info script]] tile_context.tcl]
source [file join [file dirname [info script]] tile_eco.tcl]

power_swap_vt $::env(TILE_POWER_SETUP_MARGIN) $::env(TILE_POWER_HOLD_MARGIN)
context_speed_up $::env(TILE_CONTEXT_LIMIT) $::env(TILE_POWER_HOLD_MARGIN)
eco_report "Routed tile after the threshold swap"
eco_write $::env(TILE_ECO_RESULTS)
