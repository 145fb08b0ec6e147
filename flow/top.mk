# fxc_top layout from the netlist to GDS
#
# PNR_EXE (the place-and-route executable) and PNR_TOP_CTS_BOUNDS (the
# clock tree's skew and slew bounds) come from the tools include.
# TOP_TILE_VIEWS names the tile's LEF and Liberty views.

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/..)
TOP_BUILD ?= $(TOP_PROJECT_DIR)/build/fxc_top
TOP_NETLIST ?= $(TOP_BUILD)/synth/fxc_top.v
TOP_SDC ?= $(TOP_PROJECT_DIR)/constraints/fxc_top_flow.sdc
TOP_TILE_VIEWS ?= $(TOP_PROJECT_DIR)/build/fxc_tile/views
TOP_TILE_GDS ?= $(TOP_PROJECT_DIR)/build/fxc_tile/final/fxc_tile.gds
TOP_CONFIG := $(TOP_FLOW_DIR)/fxc_top/config.mk
TOP_SCRIPTS := $(TOP_FLOW_DIR)/scripts
TOP_RESULTS = $(TOP_BUILD)/results/asap7/fxc_top/base
TOP_LOGS = $(TOP_BUILD)/logs/asap7/fxc_top/base
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/fxc_top/eco
TOP_ECO_LOGS = $(TOP_BUILD)/logs/asap7/fxc_top/eco
TOP_FINAL = $(TOP_BUILD)/final
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_VIEW_EXE ?= $(shell command -v openroad)

TOP_VIEWS = $(TOP_TILE_VIEWS)/fxc_tile.lef $(TOP_TILE_VIEWS)/fxc_tile_slow.lib $(TOP_TILE_VIEWS)/fxc_tile_fast.lib

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# change it. SDFH stays free, so that repair can size the scan flops.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# Project files that the stock flow also lists as prerequisites are passed
# with -o, so that only the content stamps below restart a stage.
TOP_ORFS = cd $(TOP_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
	OPENROAD_EXE=$(PNR_EXE) CTS_BOUNDS='$(PNR_TOP_CTS_BOUNDS)' \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) TILE_VIEWS=$(TOP_TILE_VIEWS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
	$(foreach file,$(TOP_VIEWS) $(TOP_TILE_GDS) $(addprefix $(TOP_SCRIPTS)/,top_pins.tcl top_pdn.tcl top_grt.tcl),-o $(file))

TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco

.PHONY: top-floorplan top-place top-place-report top-ir top-cts top-route top-finish top-eco \
	top-picture top-clean

# Content stamps
# Each stage has a stamp of the sha256 of its scripts and of its settings in
# config.mk. A stamp is rewritten only when that content changes, and a new
# stamp removes the results of its stage and of every later one, so the
# stock flow runs again from there.
top_space := $(subst ,, )
top_pattern = ^export +($(subst $(top_space),|,$(strip $(1)))) *[?:]?=
top_settings = $(shell grep -E '$(call top_pattern,$(1))' $(TOP_CONFIG))
top_other_settings = $(shell grep -E '^export ' $(TOP_CONFIG) | grep -v -E '$(call top_pattern,$(1))')

TOP_PLACE_VARS = PLACE_[A-Z_]+ GPL_[A-Z_]+ POST_GLOBAL_PLACE_SKIP_IO_TCL [A-Z_]*REPAIR_TIMING_POST_PLACE_TCL
TOP_CTS_VARS = LAYER_PARASITICS_FILE CTS_[A-Z_]+ SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL POST_CTS_TCL TOP_FLOW_SDC \
	SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
TOP_ROUTE_VARS = FASTROUTE_TCL [A-Z_]*ROUTE[A-Z_]* SKIP_INCREMENTAL_REPAIR FILL_CELLS
TOP_FINISH_VARS = PRE_FINAL_REPORT_TCL ADDITIONAL_GDS
TOP_ECO_VARS = TOP_POWER_[A-Z_]+
# Threads and the IR check's figures change no stage's result.
TOP_OTHER_VARS = NUM_CORES TOP_IR_[A-Z_]+

# Results of a stage and of every later one
# $(1) first stage number, 2 (floorplan) to 6 (final report)
top_restart = rm -rf $(foreach stage,$(wordlist $(1),6,1 2 3 4 5 6),$(TOP_RESULTS)/$(stage)_*) \
	$(if $(filter 2 3 4 5,$(1)),$(TOP_RESULTS)/route.guide) $(TOP_ECO_RESULTS)

$(TOP_STAMPS)/netlist.sum: $(TOP_NETLIST) FORCE
	$(call content_stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS),)

$(TOP_STAMPS)/floorplan.sum: FORCE
	$(call content_stamp,$(addprefix $(TOP_SCRIPTS)/,top_floorplan.tcl top_pins.tcl top_scan_swap.tcl \
		scan_swap.tcl top_regions.tcl top_pdn.tcl top_bumps.tcl),\
		$(call top_other_settings,$(TOP_PLACE_VARS) $(TOP_CTS_VARS) $(TOP_ROUTE_VARS) $(TOP_FINISH_VARS) \
		$(TOP_ECO_VARS) $(TOP_OTHER_VARS)))

$(TOP_STAMPS)/place.sum: FORCE
	$(call content_stamp,$(addprefix $(TOP_SCRIPTS)/,top_scan_stitch.tcl top_place_repair.tcl flow_procs.tcl),\
		$(call top_settings,$(TOP_PLACE_VARS)))

$(TOP_STAMPS)/cts.sum: FORCE
	$(call content_stamp,$(addprefix $(TOP_SCRIPTS)/,top_rc.tcl top_gates.tcl top_cts.tcl flow_procs.tcl) $(TOP_SDC),\
		$(call top_settings,$(TOP_CTS_VARS)) $(PNR_TOP_CTS_BOUNDS))

$(TOP_STAMPS)/route.sum: FORCE
	$(call content_stamp,$(TOP_SCRIPTS)/top_grt.tcl,$(call top_settings,$(TOP_ROUTE_VARS)))

$(TOP_STAMPS)/finish.sum: FORCE
	$(call content_stamp,$(TOP_SCRIPTS)/top_final.tcl,$(call top_settings,$(TOP_FINISH_VARS)))

# The routed database is part of the ECO's input, since the stock flow may
# route again on its own after an earlier stage was run by hand.
$(TOP_STAMPS)/eco.sum: FORCE
	$(call content_stamp,$(addprefix $(TOP_SCRIPTS)/,top_eco_power.tcl top_eco.tcl power_procs.tcl flow_procs.tcl) \
		$(TOP_RESULTS)/6_final.odb,$(call top_settings,$(TOP_ECO_VARS)))

$(TOP_STAMPS)/gds.sum: FORCE
	$(call content_stamp,$(TOP_TILE_GDS),)

# Netlist, constraints and tile views
# A new netlist, SDC or tile view restarts the flow from the netlist read.
$(TOP_STAMPS)/netlist: $(TOP_STAMPS)/netlist.sum
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set"; exit 1; }
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.*
	$(call top_restart,2)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	touch $@

# Stages
$(TOP_STAMPS)/floorplan: $(TOP_STAMPS)/floorplan.sum $(TOP_STAMPS)/netlist
	$(call top_restart,2)
	touch $@

$(TOP_STAMPS)/place: $(TOP_STAMPS)/place.sum $(TOP_STAMPS)/floorplan
	$(call top_restart,3)
	touch $@

$(TOP_STAMPS)/cts: $(TOP_STAMPS)/cts.sum $(TOP_STAMPS)/place
	$(call top_restart,4)
	touch $@

$(TOP_STAMPS)/route: $(TOP_STAMPS)/route.sum $(TOP_STAMPS)/cts
	$(call top_restart,5)
	touch $@

$(TOP_STAMPS)/finish: $(TOP_STAMPS)/finish.sum $(TOP_STAMPS)/route
	$(call top_restart,6)
	touch $@

$(TOP_STAMPS)/eco: $(TOP_STAMPS)/eco.sum $(TOP_STAMPS)/finish
	rm -rf $(TOP_ECO_RESULTS)
	touch $@

$(TOP_STAMPS)/gds: $(TOP_STAMPS)/gds.sum $(TOP_STAMPS)/eco
	rm -f $(TOP_ECO_RESULTS)/6_1_merged.gds $(TOP_ECO_RESULTS)/6_final.gds
	touch $@

# Every stage leaves its database and a DEF of it in the results folder,
# and a copy of the DEF in a folder of its own. Sign-off feeds the grid at
# the bumps that its configuration lists, so the floorplan fails when those
# are not the bumps it has just placed.
top_copy = mkdir -p $(dir $(2)) && { cmp -s $(1) $(2) || cp $(1) $(2); }

top-floorplan: $(TOP_STAMPS)/floorplan
	$(TOP_ORFS) floorplan
	$(TOP_ORFS) all_defs
	$(call top_copy,$(TOP_RESULTS)/2_floorplan.odb.def,$(TOP_BUILD)/floorplan/fxc_top.def)
	$(call top_copy,$(TOP_RESULTS)/fxc_top_bumps.toml,$(TOP_BUILD)/floorplan/bumps.toml)
	@python3 -c 'import sys, tomllib; \
		bumps = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]; \
		listed = tomllib.load(open(sys.argv[2], "rb")).get("power", {}).get("sources"); \
		sys.exit(0 if bumps == listed else sys.argv[2] + " does not list the bumps of this floorplan")' \
		$(TOP_BUILD)/floorplan/bumps.toml $(TOP_PROJECT_DIR)/signoff/fxc_top.shared.toml

# Setup is repaired once more after detailed placement, because the
# placer's own repairs leave long chains of small buffers on the paths that
# cross the array. The clock tree starts from the repaired placement.
top-place: $(TOP_STAMPS)/place top-floorplan
	$(TOP_ORFS) place place_repair_timing
	cmp -s $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb \
		|| cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) all_defs
	$(call top_copy,$(TOP_RESULTS)/3_6_place_repair_timing.odb.def,$(TOP_BUILD)/place/fxc_top.def)

# Placed timing, regions, congestion and a picture
top-place-report: top-place
	rm -f $(TOP_BUILD)/place/report.txt $(TOP_BUILD)/pictures/fxc_top_place.png
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_report.tcl RUN_LOG_NAME_STEM=3_top_report \
		TOP_REPORT=$(TOP_BUILD)/place/report.txt
	echo Congestion >> $(TOP_BUILD)/place/report.txt
	sed -n '/Final congestion report/,/Total wirelength/p' $(TOP_LOGS)/3_top_report.log \
		>> $(TOP_BUILD)/place/report.txt
	@grep -q 'Total wirelength' $(TOP_BUILD)/place/report.txt || { echo "placed report is incomplete"; exit 1; }
	@grep -q 'chains not as specified: 0' $(TOP_BUILD)/place/report.txt || { echo "scan chains are broken"; exit 1; }
	mkdir -p $(TOP_BUILD)/pictures
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_picture.tcl RUN_LOG_NAME_STEM=3_top_picture \
		OPENROAD_EXE=$(TOP_VIEW_EXE) QT_QPA_PLATFORM=offscreen \
		PICTURE_DEF=$(TOP_BUILD)/place/fxc_top.def PICTURE_FILE=$(TOP_BUILD)/pictures/fxc_top_place.png
	@test -s $(TOP_BUILD)/pictures/fxc_top_place.png || { echo "no picture written"; exit 1; }

# Static IR drop of the placed grid, fed at the bumps
top-ir: top-place
	rm -f $(TOP_BUILD)/place/ir.txt
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_ir.tcl RUN_LOG_NAME_STEM=3_top_ir \
		TOP_IR_REPORT=$(TOP_BUILD)/place/ir.txt
	@grep -q 'PASS$$' $(TOP_BUILD)/place/ir.txt || { cat $(TOP_BUILD)/place/ir.txt; echo "IR drop over its limit or not measured"; exit 1; }

# Clock tree and repair
top-cts: $(TOP_STAMPS)/cts top-place
	$(TOP_ORFS) cts
	$(TOP_ORFS) all_defs
	$(call top_copy,$(TOP_RESULTS)/4_cts.odb.def,$(TOP_BUILD)/cts/fxc_top.def)

# Global route, detailed route on M2 to M7 and fill
top-route: $(TOP_STAMPS)/route top-cts
	$(TOP_ORFS) route
	$(TOP_ORFS) all_defs
	$(call top_copy,$(TOP_RESULTS)/5_route.odb.def,$(TOP_BUILD)/route/fxc_top.def)

# Final database, netlist and extracted report of the routed top
top-finish: $(TOP_STAMPS)/finish top-route
	$(TOP_ORFS) $(TOP_LOGS)/6_report.log $(TOP_RESULTS)/6_final.sdc

# ECO on the routed top
# The repaired database is written as the fill stage of the eco variant, so
# that the stock final report and GDS merge run on it unchanged.
$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_STAMPS)/eco
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_eco_power.tcl RUN_LOG_NAME_STEM=7_eco \
		TOP_ECO_RESULTS=$(TOP_ECO_RESULTS)

$(TOP_ECO_RESULTS)/6_final.def: $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_ORFS) do-6_report
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc

# The tile's cell is merged from its own GDS.
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_STAMPS)/gds $(TOP_ECO_RESULTS)/6_final.def
	@test -s $(TOP_TILE_GDS) || { echo "no tile GDS at $(TOP_TILE_GDS)"; exit 1; }
	$(TOP_ECO_ORFS) do-gds
	$(TOP_ECO_ORFS) all_defs

# The final files are copied only when their content changed.
top-eco: top-finish $(TOP_ECO_RESULTS)/6_final.gds
	$(call top_copy,$(TOP_ECO_RESULTS)/6_final.def,$(TOP_FINAL)/fxc_top.def)
	$(call top_copy,$(TOP_ECO_RESULTS)/6_final.gds,$(TOP_FINAL)/fxc_top.gds)
	$(call top_copy,$(TOP_ECO_RESULTS)/6_final.v,$(TOP_FINAL)/fxc_top.v)
	$(call top_copy,$(TOP_ECO_RESULTS)/6_final.odb,$(TOP_FINAL)/fxc_top.odb)
	$(call top_copy,$(TOP_ECO_RESULTS)/6_final.spef,$(TOP_FINAL)/fxc_top.spef)

# Picture of the routed top
top-picture: top-eco
	mkdir -p $(TOP_BUILD)/pictures
	rm -f $(TOP_BUILD)/pictures/fxc_top_final.png
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_picture.tcl RUN_LOG_NAME_STEM=7_top_picture \
		OPENROAD_EXE=$(TOP_VIEW_EXE) QT_QPA_PLATFORM=offscreen \
		PICTURE_DEF=$(TOP_FINAL)/fxc_top.def PICTURE_FILE=$(TOP_BUILD)/pictures/fxc_top_final.png
	@test -s $(TOP_BUILD)/pictures/fxc_top_final.png || { echo "no picture written"; exit 1; }

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects \
		$(TOP_STAMPS) $(TOP_BUILD)/floorplan $(TOP_BUILD)/place $(TOP_BUILD)/cts $(TOP_BUILD)/route \
		$(TOP_BUILD)/pictures $(TOP_FINAL)
