# Last repairs on the routed top, then threshold voltage by slack

source [file join [file dirname [info script]] power_procs.tcl]
source [file join [file dirname [info script]] top_eco.tcl]

# Extracted wires
# After the ECO's routing the session times estimates from the global
# routes, which read a path into the output stage 20 ps better than
# extraction does. Threshold twins change no wire, so one extraction serves
# the rest of the stage.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_ECO_RESULTS)/7_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TOP_ECO_RESULTS)/7_eco.spef
}

# Last setup misses
# The ECO's hold buffers and routing leave a few paths into the output
# stage short of the margin at SS. Faster threshold twins of the same
# footprint mend them without moving a cell or a wire.
power_repair_setup $::env(TOP_POWER_SETUP_MARGIN)
eco_report "Routed top after the last setup repair"

power_swap_vt $::env(TOP_POWER_SETUP_MARGIN) $::env(TOP_POWER_HOLD_MARGIN)
eco_report "Routed top after the threshold swap"
eco_write $::env(TOP_ECO_RESULTS)
