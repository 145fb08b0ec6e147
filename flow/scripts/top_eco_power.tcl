# Last repairs on the routed top, then threshold voltage by slack

source [file join [file dirname [info script]] power_procs.tcl]
source [file join [file dirname [info script]] top_eco.tcl]

power_swap_vt $::env(TOP_POWER_SETUP_MARGIN) $::env(TOP_POWER_HOLD_MARGIN)
eco_report "Routed top after the threshold swap"
eco_write $::env(TOP_ECO_RESULTS)
