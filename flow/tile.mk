# fxc_tile layout from the netlist to GDS and hand-off views
#
# PNR_EXE (the place-and-route executable) comes from the tools include.

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_PROJECT_DIR := $(abspath $(TILE_FLOW_DIR)/..)
TILE_BUILD ?= $(TILE_PROJECT_DIR)/build/fxc_tile
TILE_NETLIST ?= $(TILE_BUILD)/synth/fxc_tile.v
TILE_SDC ?= $(TILE_PROJECT_DIR)/constraints/fxc_tile_flow.sdc
TILE_CONFIG ?= $(TILE_FLOW_DIR)/fxc_tile/config.mk
TILE_SCRIPTS := $(TILE_FLOW_DIR)/scripts
TILE_RESULTS = $(TILE_BUILD)/results/asap7/fxc_tile/base
TILE_LOGS = $(TILE_BUILD)/logs/asap7/fxc_tile/base
TILE_ECO_RESULTS = $(TILE_BUILD)/results/asap7/fxc_tile/eco
TILE_ECO_LOGS = $(TILE_BUILD)/logs/asap7/fxc_tile/eco
TILE_FINAL = $(TILE_BUILD)/final
TILE_VIEWS ?= $(TILE_BUILD)/views
TILE_STAMPS = $(TILE_BUILD)/stamps
TILE_VIEW_CORNERS = slow typical fast
TILE_VIEW_EXE ?= $(shell command -v openroad)

# Scripts whose content restarts the floorplan, the clock tree and the ECO
# stage. The first ECO script is the one run.
TILE_FLOORPLAN_SCRIPTS ?= tile_floorplan.tcl scan_swap.tcl tile_pdn.tcl tile_pins.tcl
TILE_CTS_SCRIPTS ?= tile_rc.tcl tile_cts_power.tcl tile_cts.tcl flow_procs.tcl
TILE_ECO_SCRIPTS ?= tile_eco_power.tcl tile_eco.tcl power_procs.tcl tile_context.tcl flow_procs.tcl

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# change it. SDFH stays free, so that repair can size the scan flops.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# Project scripts that the stock flow also lists as prerequisites are
# passed with -o, so that only their content stamps below restart a stage.
TILE_ORFS = cd $(TILE_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD) \
	OPENROAD_EXE=$(PNR_EXE) CTS_BOUNDS='$(PNR_TILE_CTS_BOUNDS)' \
	SYNTH_NETLIST_FILES=$(TILE_NETLIST) SDC_FILE=$(TILE_SDC) \
	DONT_USE_CELLS='$(TILE_DONT_USE)' \
	-o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc \
	-o $(TILE_SCRIPTS)/tile_pdn.tcl -o $(TILE_SCRIPTS)/tile_grt.tcl

.PHONY: tile-floorplan tile-place tile-place-report tile-cts tile-route tile-finish tile-eco \
	tile-views tile-picture tile-clean check-tile-views check-tile-clock check-tile-utilization \
	check-tile-slvt check-tile-layout

# Content stamps
# Each stage has a stamp of the sha256 of its scripts and of its settings in
# config.mk. A stamp is rewritten only when that content changes, and a new
# stamp removes the stage's results and every later one, so the stock flow
# runs again from there. A touched but unchanged file redoes nothing.
tile_settings = $(shell grep -E '^export +($(subst $(tile_space),|,$(strip $(1)))) *[?:]?=' $(TILE_CONFIG))
tile_other_settings = $(shell grep -E '^export ' $(TILE_CONFIG) | grep -v -E '^export +($(subst $(tile_space),|,$(strip $(1)))) *[?:]?=')
tile_space := $(subst ,, )

TILE_PLACE_VARS = PLACE_[A-Z_]+ GPL_[A-Z_]+ POST_GLOBAL_PLACE_SKIP_IO_TCL
TILE_CTS_VARS = LAYER_PARASITICS_FILE CTS_[A-Z_]+ SKIP_CTS_REPAIR_TIMING POST_CTS_TCL TILE_FLOW_SDC TILE_POWER_[A-Z_]+ \
	SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
TILE_ROUTE_VARS = FASTROUTE_TCL [A-Z_]*ROUTE[A-Z_]* FILL_CELLS
TILE_VIEW_VARS = TYPICAL_LIB_FILES
TILE_ECO_VARS = TILE_CONTEXT_[A-Z_]+

# Results of a stage and of every later one
# $(1) first stage number, 2 (floorplan) to 6 (final report)
tile_restart = rm -rf $(foreach stage,$(wordlist $(1),6,1 2 3 4 5 6),$(TILE_RESULTS)/$(stage)_*) \
	$(if $(filter 2 3 4 5,$(1)),$(TILE_RESULTS)/route.guide) $(TILE_ECO_RESULTS)

$(TILE_STAMPS)/netlist.sum: $(TILE_NETLIST) FORCE
	$(call content_stamp,$(TILE_NETLIST) $(TILE_SDC),)

$(TILE_STAMPS)/floorplan.sum: FORCE
	$(call content_stamp,$(addprefix $(TILE_SCRIPTS)/,$(TILE_FLOORPLAN_SCRIPTS)),\
		$(call tile_other_settings,$(TILE_PLACE_VARS) $(TILE_CTS_VARS) $(TILE_ROUTE_VARS) $(TILE_VIEW_VARS) \
		$(TILE_ECO_VARS)))

$(TILE_STAMPS)/place.sum: FORCE
	$(call content_stamp,$(addprefix $(TILE_SCRIPTS)/,scan_stitch.tcl flow_procs.tcl),$(call tile_settings,$(TILE_PLACE_VARS)))

$(TILE_STAMPS)/cts.sum: FORCE
	$(call content_stamp,$(addprefix $(TILE_SCRIPTS)/,$(TILE_CTS_SCRIPTS)) $(TILE_SDC),\
		$(call tile_settings,$(TILE_CTS_VARS)) $(PNR_TILE_CTS_BOUNDS))

$(TILE_STAMPS)/route.sum: FORCE
	$(call content_stamp,$(TILE_SCRIPTS)/tile_grt.tcl,$(call tile_settings,$(TILE_ROUTE_VARS)))

$(TILE_STAMPS)/eco.sum: FORCE
	$(call content_stamp,$(addprefix $(TILE_SCRIPTS)/,$(TILE_ECO_SCRIPTS)),$(call tile_settings,$(TILE_ECO_VARS)))

$(TILE_STAMPS)/views.sum: FORCE
	$(call content_stamp,$(TILE_SCRIPTS)/tile_views.tcl,$(TILE_VIEW_CORNERS) $(call tile_settings,$(TILE_VIEW_VARS)))

# Netlist and constraints
# A new netlist or SDC restarts the flow from the netlist read.
$(TILE_STAMPS)/netlist: $(TILE_STAMPS)/netlist.sum
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set"; exit 1; }
	mkdir -p $(TILE_RESULTS)
	rm -f $(TILE_RESULTS)/1_synth.*
	$(call tile_restart,2)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	touch $@

# Stages
$(TILE_STAMPS)/floorplan: $(TILE_STAMPS)/floorplan.sum $(TILE_STAMPS)/netlist
	$(call tile_restart,2)
	touch $@

$(TILE_STAMPS)/place: $(TILE_STAMPS)/place.sum $(TILE_STAMPS)/floorplan
	$(call tile_restart,3)
	touch $@

$(TILE_STAMPS)/cts: $(TILE_STAMPS)/cts.sum $(TILE_STAMPS)/place
	$(call tile_restart,4)
	touch $@

$(TILE_STAMPS)/route: $(TILE_STAMPS)/route.sum $(TILE_STAMPS)/cts
	$(call tile_restart,5)
	touch $@

$(TILE_STAMPS)/eco: $(TILE_STAMPS)/eco.sum $(TILE_STAMPS)/route
	rm -rf $(TILE_ECO_RESULTS)
	touch $@

tile-floorplan: $(TILE_STAMPS)/floorplan
	$(TILE_ORFS) floorplan
	$(TILE_ORFS) all_defs

tile-place: $(TILE_STAMPS)/place
	$(TILE_ORFS) place
	$(TILE_ORFS) all_defs
	mkdir -p $(TILE_BUILD)/place
	cp $(TILE_RESULTS)/3_place.odb.def $(TILE_BUILD)/place/fxc_tile.def

# Placed timing, utilization and congestion, and a picture
tile-place-report: tile-place
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_report.tcl RUN_LOG_NAME_STEM=3_tile_report \
		TILE_REPORT=$(TILE_BUILD)/place/report.txt
	sed -n -e '/IR report/,/Percentage drop/p' -e '/Final congestion report/,/Total wirelength/p' \
		$(TILE_LOGS)/3_tile_report.log >> $(TILE_BUILD)/place/report.txt
	mkdir -p $(TILE_BUILD)/pictures
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_picture.tcl RUN_LOG_NAME_STEM=3_tile_picture \
		OPENROAD_EXE=$(TILE_VIEW_EXE) QT_QPA_PLATFORM=offscreen \
		PICTURE_DEF=$(TILE_BUILD)/place/fxc_tile.def PICTURE_FILE=$(TILE_BUILD)/pictures/fxc_tile_place.png
	@test -s $(TILE_BUILD)/pictures/fxc_tile_place.png || { echo "no picture written"; exit 1; }

# Clock tree, routing and the final report
# Every stage leaves its database and a DEF of it in the results folder.
tile-cts: $(TILE_STAMPS)/cts
	$(TILE_ORFS) cts
	$(TILE_ORFS) all_defs

tile-route: $(TILE_STAMPS)/route
	$(TILE_ORFS) route
	$(TILE_ORFS) all_defs

tile-finish: tile-route
	$(TILE_ORFS) $(TILE_LOGS)/6_report.log $(TILE_RESULTS)/6_final.sdc

# ECO on the routed tile
# The repaired database is written as the fill stage of the eco variant, so
# that the stock final report and GDS merge run on it unchanged.
TILE_ECO_ORFS = $(TILE_ORFS) FLOW_VARIANT=eco

$(TILE_ECO_RESULTS)/6_1_fill.odb: $(TILE_STAMPS)/eco $(TILE_RESULTS)/6_final.odb
	mkdir -p $(TILE_ECO_RESULTS)
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/$(firstword $(TILE_ECO_SCRIPTS)) RUN_LOG_NAME_STEM=7_eco \
		TILE_ECO_RESULTS=$(TILE_ECO_RESULTS)

$(TILE_ECO_RESULTS)/6_final.gds: $(TILE_ECO_RESULTS)/6_1_fill.odb
	$(TILE_ECO_ORFS) do-6_report
	cp $(TILE_ECO_RESULTS)/6_1_fill.sdc $(TILE_ECO_RESULTS)/6_final.sdc
	$(TILE_ECO_ORFS) do-gds
	$(TILE_ECO_ORFS) all_defs

# The final files are copied only when their content changed, so that the
# top sees no new date for an unchanged tile.
tile_copy = cmp -s $(1) $(2) || cp $(1) $(2)

tile-eco: tile-finish $(TILE_ECO_RESULTS)/6_final.gds
	mkdir -p $(TILE_FINAL)
	$(call tile_copy,$(TILE_ECO_RESULTS)/6_final.odb,$(TILE_FINAL)/fxc_tile.odb)
	$(call tile_copy,$(TILE_ECO_RESULTS)/6_final.def,$(TILE_FINAL)/fxc_tile.def)
	$(call tile_copy,$(TILE_ECO_RESULTS)/6_final.gds,$(TILE_FINAL)/fxc_tile.gds)
	$(call tile_copy,$(TILE_ECO_RESULTS)/6_final.spef,$(TILE_FINAL)/fxc_tile.spef)
	$(call tile_copy,$(TILE_ECO_RESULTS)/6_final.v,$(TILE_FINAL)/fxc_tile.v)

# Hand-off views
# Each Liberty view is written in a session with only its own corner loaded,
# since with several loaded every view gets the slow clock to output. The
# SDC loses its driving cells, which name the slow library and cannot be
# read with another corner loaded.
$(TILE_STAMPS)/views: $(TILE_STAMPS)/views.sum $(TILE_ECO_RESULTS)/6_final.gds
	grep -v '^set_driving_cell' $(TILE_ECO_RESULTS)/6_final.sdc > $(TILE_ECO_RESULTS)/6_view.sdc
	for corner in $(TILE_VIEW_CORNERS); do \
	  $(TILE_ECO_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_views.tcl RUN_LOG_NAME_STEM=8_views_$$corner \
	    CORNERS=$$corner TILE_VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) || exit 1; \
	done
	touch $@

tile-views: tile-eco $(TILE_STAMPS)/views
	mkdir -p $(TILE_VIEWS)
	$(call tile_copy,$(TILE_ECO_RESULTS)/fxc_tile.lef,$(TILE_VIEWS)/fxc_tile.lef)
	for corner in $(TILE_VIEW_CORNERS); do \
	  $(call tile_copy,$(TILE_ECO_RESULTS)/fxc_tile_$$corner.lib,$(TILE_VIEWS)/fxc_tile_$$corner.lib); \
	done

# Picture of the routed tile
tile-picture: tile-eco
	mkdir -p $(TILE_BUILD)/pictures
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_picture.tcl RUN_LOG_NAME_STEM=7_tile_picture \
		OPENROAD_EXE=$(TILE_VIEW_EXE) QT_QPA_PLATFORM=offscreen \
		PICTURE_DEF=$(TILE_FINAL)/fxc_tile.def PICTURE_FILE=$(TILE_BUILD)/pictures/fxc_tile_final.png
	@test -s $(TILE_BUILD)/pictures/fxc_tile_final.png || { echo "no picture written"; exit 1; }

# Checks of the routed tile
# These cover the tile's own targets that sign-off does not judge for a
# hardened block. Each reads the final DEF and extracted SPEF in OpenROAD,
# prints PASS or FAIL and exits non-zero on a miss. A tighter limit can be
# given on the command line.
#
# The utilization band is 55 to 65%, five points either side of the 60%
# target. The outline is sized from an estimate of how much the cells grow
# from the scan netlist to routing, and timing repair moves the routed area
# by a few percent either way. A tile outside the band means that the growth
# estimate is off and the outline must be sized again.
CHECK_MAX_INSERTION_PS ?= 350
CHECK_MAX_SKEW_PS ?= 80
CHECK_TOLERANCE_PS ?= 15
CHECK_MIN_UTILIZATION_PCT ?= 55
CHECK_MAX_UTILIZATION_PCT ?= 65
CHECK_MAX_SLVT_PCT ?= 32
CHECK_VIEWS ?= $(TILE_VIEWS)

TILE_CHECK = $(TILE_ORFS) run OPENROAD_EXE=$(TILE_VIEW_EXE) \
	CHECK_DEF=$(TILE_FINAL)/fxc_tile.def CHECK_SPEF=$(TILE_FINAL)/fxc_tile.spef CHECK_SDC=$(TILE_SDC)

check-tile-views: tile-views
	@status=0; \
	for corner in $(TILE_VIEW_CORNERS); do \
	  $(TILE_CHECK) RUN_SCRIPT=$(TILE_PROJECT_DIR)/scripts/check_tile_latency.tcl \
	    RUN_LOG_NAME_STEM=9_check_latency_$$corner CHECK_CORNER=$$corner \
	    CHECK_VIEW=$(CHECK_VIEWS)/fxc_tile_$$corner.lib CHECK_TOLERANCE_PS=$(CHECK_TOLERANCE_PS) \
	    > $(TILE_LOGS)/9_check_latency_$$corner.out 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(TILE_LOGS)/9_check_latency_$$corner.out \
	    || { echo "FAIL  $$corner: the latency check did not run"; status=1; }; \
	done; \
	exit $$status

check-tile-clock: tile-eco
	@status=0; \
	for corner in $(TILE_VIEW_CORNERS); do \
	  $(TILE_CHECK) RUN_SCRIPT=$(TILE_PROJECT_DIR)/scripts/check_tile_clock.tcl \
	    RUN_LOG_NAME_STEM=9_check_clock_$$corner CHECK_CORNER=$$corner \
	    CHECK_MAX_INSERTION_PS=$(CHECK_MAX_INSERTION_PS) CHECK_MAX_SKEW_PS=$(CHECK_MAX_SKEW_PS) \
	    > $(TILE_LOGS)/9_check_clock_$$corner.out 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(TILE_LOGS)/9_check_clock_$$corner.out \
	    || { echo "FAIL  $$corner: the clock check did not run"; status=1; }; \
	done; \
	exit $$status

check-tile-utilization check-tile-slvt: check-tile-%: tile-eco
	@$(TILE_CHECK) RUN_SCRIPT=$(TILE_PROJECT_DIR)/scripts/check_tile_cells.tcl \
	  RUN_LOG_NAME_STEM=9_check_$* CHECK_WHAT=$* \
	  CHECK_MIN_UTILIZATION_PCT=$(CHECK_MIN_UTILIZATION_PCT) CHECK_MAX_UTILIZATION_PCT=$(CHECK_MAX_UTILIZATION_PCT) \
	  CHECK_MAX_SLVT_PCT=$(CHECK_MAX_SLVT_PCT) > $(TILE_LOGS)/9_check_$*.out 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL)' $(TILE_LOGS)/9_check_$*.out || { echo "FAIL  the $* check did not run"; status=1; }; \
	exit $$status

check-tile-layout:
	@status=0; \
	for check in views clock utilization slvt; do \
	  $(MAKE) --no-print-directory check-tile-$$check || status=1; \
	done; \
	exit $$status

tile-clean:
	rm -rf $(TILE_BUILD)/results $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/objects \
		$(TILE_STAMPS) $(TILE_BUILD)/place $(TILE_BUILD)/pictures $(TILE_FINAL)
