# fxc_tile layout settings, release 1.2: the tile with power recovery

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
# The outline is the scan netlist's area grown by 8%, at 60%, and twice as
# wide as it is high. The first routed tile (run fxc_tile_06) grew its cells
# and taps by 6% over the scan netlist's estimate (2883 to 3057 um2), so a
# growth of a fifth left it at 52%.
export PRE_FLOORPLAN_TCL = $(TILE_SCRIPTS)/tile_floorplan_fixed.tcl
export TILE_GROWTH = 1.08
export TILE_UTILIZATION = 0.6
export TILE_ASPECT = 2
export POST_FLOORPLAN_TCL = $(TILE_SCRIPTS)/scan_swap.tcl

# Release 1.2 keeps release 1.1's outline, so the abstract stays as it was.
export TILE_DIE_SIZE = 103.68 51.84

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
# The placed tile fills about 58% of the core, and the target density
# must lie above that. The trial global route of the placed tile uses under
# a third of the tracks with no overflow, so the placer need not swell cells
# for routes.
export PLACE_DENSITY = 0.61
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0

# Clock tree
# Clock wires are estimated at M5's resistance (19 ohm/um) in every stage,
# since the tree is routed on M4 and M5, not at the platform's 51 ohm/um.
# The tree is built from BUFx12 buffers with skew bounded at our own target
# of 50 ps, and aims at 50 ps of slew at the flops, under the 60 ps that
# sign-off allows at TT.
export LAYER_PARASITICS_FILE = $(TILE_SCRIPTS)/tile_rc.tcl
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets $(CTS_BOUNDS)

# Repair after the tree
# The port budgets count from the mean clock arrival at the registers, so
# the flow SDC is read again once the tree exists, and setup and hold are
# repaired in the hook rather than by the stock step. Repair keeps 10 ps in
# hand for setup and hold, since hold inside a block reads a few ps worse in
# the top's flat timing than in the block alone.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_SCRIPTS)/tile_cts_power.tcl
export TILE_FLOW_SDC = $(PROJECT_DIR)/constraints/fxc_tile_flow.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Power recovery
# After the repairs behind the tree, and again on the routed tile, slack
# over 15 ps at SS goes to smaller and slower cells. Sign-off read the
# release 1.1 tile 9 ps better than the flow's own extraction, and flat
# timing reads hold inside the tile up to 6 ps worse than the tile alone,
# so hold keeps the 10 ps of repair.
export TILE_POWER_SETUP_MARGIN = 15
export TILE_POWER_HOLD_MARGIN = 10

# Inputs that the top ties low
# The top ties bits 8 to 0 of fres_in and tres_in low in the column-0 tiles.
# An input whose worst path runs through logic that those constants block
# reads late in the tile's view against flat timing at the top, where our
# bound is 25 ps. On the routed tile the cells that only such a path uses
# take faster twins until the difference is 15 ps or no twin is left, which
# leaves the rest of the bound to the top's wires.
export TILE_CONTEXT_TIED_BUSES = fres_in tres_in
export TILE_CONTEXT_TIED_BITS = 0 8
export TILE_CONTEXT_LIMIT = 15

# Global route
# The layer adjustments follow the placed trial route's congestion map.
export FASTROUTE_TCL = $(TILE_SCRIPTS)/tile_grt.tcl

# Hand-off views
# The TT view is written with CORNERS = typical, which reads these.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
