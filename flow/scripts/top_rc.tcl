# Wire values for estimates in every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M4 to M7, so clock wires are estimated at M5's
# resistance (19 ohm/um) rather than at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
