# Wire values for estimates in every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree is routed on M4 and M5, so its wires are estimated on M5
# (19 ohm/um) rather than at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
