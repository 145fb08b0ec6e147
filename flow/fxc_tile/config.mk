# fxc_tile layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_SCRIPTS := $(PROJECT_DIR)/flow/scripts

# Design
export PLATFORM = asap7
export DESIGN_NAME = fxc_tile
export DESIGN_NICKNAME = fxc_tile
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/fxc_tile/synth/fxc_tile.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/fxc_tile_flow.sdc
export NUM_CORES = 8

# Libraries and corners
# LVT comes first, so taps, ties and hold buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
# The outline is the scan netlist's area grown by a fifth, at 60%, and twice
# as wide as it is high.
export PRE_FLOORPLAN_TCL = $(TILE_SCRIPTS)/tile_floorplan.tcl
export TILE_GROWTH = 1.2
export TILE_UTILIZATION = 0.6
export TILE_ASPECT = 2
export POST_FLOORPLAN_TCL = $(TILE_SCRIPTS)/scan_swap.tcl

# Power grid and pins
export PDN_TCL = $(TILE_SCRIPTS)/tile_pdn.tcl
export POST_PDN_TCL = $(TILE_SCRIPTS)/tile_pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Scan
# Every flop clocked from clk goes on chains 0 to 3.
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_GROUPS = clk {0 1 2 3}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_SCRIPTS)/scan_stitch.tcl

# Placement
# From placement to routing the cells grow by about a tenth more (clock
# tree, hold buffers, sizing), so a target density of 0.55 ends near 0.6
# where the placer packs cells most tightly. The trial global route of the
# placed tile uses under a third of the tracks with no overflow, so the
# placer need not swell cells for routes.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
