# Release 1.2 tile: the tile's own flow in a folder of its own
#
# The netlist is synthesized with a price on power, the tree's repair and
# the routed tile end in power recovery (flow/fxc_tile_lp/config.mk), and
# the outline, pins and grid are the tile's, so the abstract stays release
# 1.1's. Every tile target runs on it through TILE_LP_MAKE.

TILE_LP_BUILD := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../build/fxc_tile_lp)
TILE_LP_CONFIG := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/fxc_tile_lp/config.mk)
TILE_LP_VIEWS := $(TILE_LP_BUILD)/views
TILE_LP_FINAL := $(TILE_LP_BUILD)/final
TILE_LP_POWER := 1

TILE_LP_MAKE = $(MAKE) --no-print-directory TILE_BUILD=$(TILE_LP_BUILD) TILE_CONFIG=$(TILE_LP_CONFIG) \
	TILE_SYNTH=$(TILE_LP_BUILD)/synth TILE_NETLIST=$(TILE_LP_BUILD)/synth/fxc_tile.v TILE_VIEWS=$(TILE_LP_VIEWS) \
	SYNTH_POWER=$(TILE_LP_POWER) EQCHECK_TILE=$(TILE_LP_BUILD)/eqcheck/place \
	TILE_FLOORPLAN_SCRIPTS='tile_floorplan_fixed.tcl tile_floorplan.tcl scan_swap.tcl tile_pdn.tcl tile_pins.tcl' \
	TILE_CTS_SCRIPTS='tile_rc.tcl tile_cts_power.tcl tile_cts.tcl flow_procs.tcl' \
	TILE_ECO_SCRIPTS='tile_eco_power.tcl tile_eco.tcl power_procs.tcl tile_context.tcl flow_procs.tcl'

.PHONY: synth-tile-lp tile-lp tile-lp-place check-tile-lp-layout equiv-tile-lp check-floorplan-lp

synth-tile-lp:
	@$(TILE_LP_MAKE) synth-tile

tile-lp-place:
	@$(TILE_LP_MAKE) tile-place

tile-lp:
	@$(TILE_LP_MAKE) tile-views tile-picture

check-tile-lp-layout:
	@$(TILE_LP_MAKE) check-tile-layout

equiv-tile-lp:
	@$(TILE_LP_MAKE) equiv-tile

check-floorplan-lp:
	@$(TILE_LP_MAKE) check-floorplan
