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
# The die and the keep-out's south-west corner were fixed at the first RTL
# freeze. The tile array is packed against them with channels of 8 um and a
# little more, and the west column and south strip take the rest.
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export TOP_DIE_SIZE = 428.814 267.84
export TOP_KEEPOUT = 368.766 88.56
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
# Chains 0 to 15 are clk chains, each three tile chains followed by a top
# segment, and chain 16 holds the mgmt_clk flops. No chain may end on a
# synchronizer's first stage.
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_GROUPS = clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} mgmt_clk {16}
export SCAN_AVOID_LAST = *.stage1_q*
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_scan_stitch.tcl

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

# Clock tree
# Clock wires are estimated at M5's resistance (19 ohm/um) in every stage,
# because the tree is routed on M4 to M7 and not at the platform's 51 ohm/um.
# The tree builder balances each tile's clk pin against the top's registers
# by the clock latency that the tile's view declares. Its skew and slew
# bounds arrive as CTS_BOUNDS. The skew bound is 20 ps, under the 35 ps
# target, because a bound of 35 ps left the top's registers 65 ps apart.
# The alignment FIFO's clock gates are first moved to the centre of their
# registers, since the builder balances a gated branch only as well as it
# can estimate the gated net.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_gates.tcl
export LAYER_PARASITICS_FILE = $(TOP_SCRIPTS)/top_rc.tcl
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets $(CTS_BOUNDS)

# Repair after the tree
# The port budgets count from the mean clock arrival at the registers, so
# the flow SDC is read again once the tree exists, and setup and hold are
# repaired in the hook rather than by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_cts.tcl
export TOP_FLOW_SDC = $(PROJECT_DIR)/constraints/fxc_top_flow.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Global and detailed route
# The repair after global routing is left out. It buffered the nets that
# run over the tiles for crosstalk, which no limit here asks for, and took
# 12,724 buffers, an overflow of 7,750 and a worst slack of -662 ps with it.
# Setup and hold are repaired on extracted wires in the ECO stage instead.
export FASTROUTE_TCL = $(TOP_SCRIPTS)/top_grt.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Last setup repair and power recovery
# On the routed top, after the last repairs and on extracted wires, paths
# under 15 ps of setup at SS take faster threshold twins of the same
# footprint, and slack over that goes to slower ones, as in the tile. Hold
# keeps 10 ps, or what it had where that was less.
export TOP_POWER_SETUP_MARGIN = 15
export TOP_POWER_HOLD_MARGIN = 10

# Final report and GDS
# The tile's cell is taken from its own GDS.
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_final.tcl
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/fxc_tile/final/fxc_tile.gds

# Static IR drop check at TT
# Each tile is taken at 15 mW, twice its placed estimate at an activity of
# 0.2, until its own routed figure is known.
export TOP_IR_SUPPLY = 0.70
export TOP_IR_ACTIVITY = 0.2
export TOP_IR_TILE_POWER = 0.015
export TOP_IR_LIMIT = 2.0
