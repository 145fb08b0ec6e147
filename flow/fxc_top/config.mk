# fxc_top layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS := $(PROJECT_DIR)/flow/scripts

# Design
export PLATFORM = asap7
export DESIGN_NAME = fxc_top
export DESIGN_NICKNAME = fxc_top
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/fxc_top/synth/fxc_top.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/fxc_top_flow.sdc
export NUM_CORES = 6

# Tile views
TILE_VIEWS ?= $(PROJECT_DIR)/build/fxc_tile/views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/fxc_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/fxc_tile_slow.lib

# Libraries and corners
# LVT comes first, so flops, taps and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/fxc_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/fxc_tile_fast.lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export TOP_WEST_WIDTH = 25
export TOP_EAST_WIDTH = 60
export TOP_SOUTH_HEIGHT = 25
export TOP_CHANNEL = 8
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export TOP_SIDE_PIN_LAYER = M4
export TOP_SOUTH_PIN_LAYER = M5
export POST_MACRO_PLACE_TCL = $(TOP_SCRIPTS)/top_regions.tcl
export TOP_FREE_WIDTH = 9

# Rows stop 4.5 um short of a tile's sides, which clears the channels
# between tile columns, and 2 um short of its top and bottom.
export MACRO_ROWS_HALO_X = 4.5
export MACRO_ROWS_HALO_Y = 2

# Power grid and bumps
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/top_bumps.tcl
export TOP_BUMP_PITCH = 50
export TOP_BUMP_SIZE = 16

# Routing layers
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan
# Chains 0 to 15 are clk chains, each a top segment ahead of three tile
# chains, and chain 16 holds the mgmt_clk flops. No chain may end on a
# synchronizer's first stage.
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_GROUPS = clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} mgmt_clk {16}
export SCAN_AVOID_LAST = *.stage1_q*
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The placer's own buffering leaves long chains of small buffers on the
# paths that cross the array, so it only weights nets here, and repair after
# placement does the buffering.
export GPL_KEEP_OVERFLOW = 0

# Registers are cleared out of the channels before the repair after
# placement, and again after it for those it has enlarged.
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_SCRIPTS)/top_place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_SCRIPTS)/top_place_repair.tcl

# Static IR drop check at TT
# Each tile is taken at 15 mW, twice its placed estimate at an activity of
# 0.2, until its own routed figure is known.
export TOP_IR_SUPPLY = 0.70
export TOP_IR_ACTIVITY = 0.2
export TOP_IR_TILE_POWER = 0.015
export TOP_IR_LIMIT = 2.0
