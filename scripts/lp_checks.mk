# Own checks and reports on release 1.2's tile and top

LP_CHECKS ?= $(BUILD)/checks_lp
LP_TILE_WORK = $(abspath $(LP_CHECKS))/tile
LP_TILE_PLACED_DEF = $(TILE_LP_BUILD)/results/asap7/fxc_tile/base/3_place.odb.def
LP_TOP_SIGNOFF := fxc_top_lp
LP_TOP_RUN = $(BUILD)/signoff/$(LP_TOP_SIGNOFF)

.PHONY: check-lp-tile check-lp-top report-lp lp-tile-floorplan lp-tile-floorplan-bad

# $(1) files that must exist and not be empty, $(2) what needs them
lp_need = missing=; \
	for file in $(1); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "FAIL  $(2) cannot run, because these are missing or empty:"; printf '        %s\n' $$missing; exit 1; \
	fi

lp_need_flows = test -n "$(TILE_LP_BUILD)" -a -n "$(TOP_LP_FINAL)" \
	|| { echo "FAIL  flow/tile_lp.mk and flow/top_lp.mk are not read"; exit 1; }

# Tile
# The tile's own checks run in sub-makes of its flow with release 1.2's
# settings. Their layout targets are taken as made, so that a check never
# starts a layout stage. The stock flow's folders are set on the sub-make's
# command line, which reaches the stock flow through MAKEFLAGS, so that its
# logs go to the check folder and not to the tile's build. The floorplan
# check reads the DEF of the placed database, which the flow writes whether
# or not tile-lp-place copied it.
LP_TILE_INPUTS = $(addprefix $(TILE_LP_FINAL)/fxc_tile.,def spef) $(TILE_LP_VIEWS)/fxc_tile.lef \
	$(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_LP_VIEWS)/fxc_tile_$(corner).lib) $(LP_TILE_PLACED_DEF)

LP_TILE_MAKE = $(TILE_LP_MAKE) -o tile-views -o tile-eco TILE_LOGS=$(LP_TILE_WORK)/logs \
	LOG_DIR=$(LP_TILE_WORK)/logs RESULTS_DIR=$(LP_TILE_WORK)/results OBJECTS_DIR=$(LP_TILE_WORK)/objects \
	REPORTS_DIR=$(LP_TILE_WORK)/reports

check-lp-tile:
	@$(lp_need_flows)
	@$(call lp_need,$(LP_TILE_INPUTS),the release 1.2 tile's checks)
	@mkdir -p $(LP_TILE_WORK)/logs
	@echo "Checks of the release 1.2 tile in $(TILE_LP_BUILD), logs in $(LP_TILE_WORK)/logs"
	@status=0; \
	for target in check-tile-views check-tile-clock check-tile-utilization check-tile-slvt lp-tile-floorplan \
	    lp-tile-floorplan-bad; do \
	  $(LP_TILE_MAKE) $$target || status=1; \
	done; \
	exit $$status

# These two run inside the tile's sub-make, where the flow names are the
# release 1.2 tile's.
lp_in_tile_make = test "$(TILE_BUILD)" = "$(TILE_LP_BUILD)" \
	|| { echo "FAIL  $@ runs in the release 1.2 tile's sub-make: make check-lp-tile"; exit 1; }

lp-tile-floorplan:
	@$(lp_in_tile_make)
	@$(TILE_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=3_check_floorplan CHECK_DEF=$(LP_TILE_PLACED_DEF) \
		> $(TILE_LOGS)/3_check_floorplan.out 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL)' $(TILE_LOGS)/3_check_floorplan.out || { echo "FAIL  the floorplan check did not run"; status=1; }; \
	exit $$status

# The placed tile with its clock pin moved to the west edge must fail on the
# clock pin.
LP_FLOORPLAN_CASE = $(LP_TILE_WORK)/clk_west

lp-tile-floorplan-bad:
	@$(lp_in_tile_make)
	@mkdir -p $(LP_FLOORPLAN_CASE)
	@$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/tile_clk_west.tcl RUN_LOG_NAME_STEM=3_case_clk_west \
		CASE_DEF=$(LP_TILE_PLACED_DEF) CASE_OUT=$(LP_FLOORPLAN_CASE)/fxc_tile.def > $(LP_FLOORPLAN_CASE)/case.log 2>&1 \
		|| { tail -20 $(LP_FLOORPLAN_CASE)/case.log; exit 1; }
	@if $(TILE_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=3_check_clk_west \
	    CHECK_DEF=$(LP_FLOORPLAN_CASE)/fxc_tile.def > $(LP_FLOORPLAN_CASE)/check.log 2>&1; then \
	  echo "The floorplan check passed a tile with clk on the west edge."; exit 1; \
	fi
	@grep '^FAIL' $(LP_FLOORPLAN_CASE)/check.log
	@grep -q '^FAIL  clock pin .*clk on the west edge' $(LP_FLOORPLAN_CASE)/check.log \
		|| { echo "The floorplan check failed, but not on the clock pin."; exit 1; }
	@echo "The floorplan check refused the tile with clk on the west edge, as it should."

# Top
# The checks of the release 1.1 ECO top and of the hierarchy run on the
# release 1.2 top, with the release 1.2 tile's netlist, parasitics and views.
# The four-state reset reads the ECO's patched RTL, which release 1.2 keeps.
# Every bad case whose input is a release 1.2 file runs again. The RTL cases
# (four-state reset and synchronizer jitter) read the same files as in
# release 1.1 and do not.
LP_TOP_TARGETS := check-flat-timing check-flat-timing-untied check-flat-timing-untied-bad check-flat-timing-bad check-flat-joint-bad check-flat-clock check-tile-hop-bad \
	check-top-skew-bad check-scan-shift check-scan-shift-bad check-x-reset check-slvt-final check-slvt-bad \
	check-keepout-def check-keepout-bad check-keepout-gds check-keepout-gds-bad

LP_TOP_VARS = CHECKS=$(LP_CHECKS) CHECK_TOP_FINAL=$(TOP_LP_FINAL) CHECK_TOP_SIGNOFF=$(LP_TOP_SIGNOFF) \
	CHECK_TILE_NETLIST=$(TILE_LP_FINAL)/fxc_tile.v CHECK_TILE_SPEF=$(TILE_LP_FINAL)/fxc_tile.spef \
	CHECK_TILE_VIEWS=$(TILE_LP_VIEWS) TOP_RTL='$(call design_files,$(ECO_DESIGN))' LAYOUT_CHECKS=$(LP_CHECKS)/layout \
	LAYOUT_TILE_DEF=$(TILE_LP_FINAL)/fxc_tile.def LAYOUT_TILE_LEF=$(TILE_LP_VIEWS)/fxc_tile.lef \
	LAYOUT_TOP_DEF=$(TOP_LP_FINAL)/fxc_top.def LAYOUT_TOP_GDS=$(TOP_LP_FINAL)/fxc_top.gds

LP_TOP_INPUTS = $(addprefix $(TOP_LP_FINAL)/fxc_top.,v def gds spef) $(addprefix $(TILE_LP_FINAL)/fxc_tile.,v def spef) \
	$(TILE_LP_VIEWS)/fxc_tile.lef $(foreach corner,$(CHECK_CORNERS),$(TILE_LP_VIEWS)/fxc_tile_$(corner).lib) \
	$(LAYOUT_TOP_FLOORPLAN_DEF) $(ECO_DESIGN)

# A sign-off run without its report may still be writing its parasitics,
# which the timing checks would then read in part.
lp_need_parasitics = \
	if [ -d $(LP_TOP_RUN) ] && [ ! -s $(LP_TOP_RUN)/report.json ]; then \
	  echo "FAIL  $(LP_TOP_RUN) holds no report.json, so sign-off may still be writing its parasitics"; exit 1; \
	fi; \
	for corner in SS TT FF; do \
	  if [ -s $(LP_TOP_RUN)/parasitics/$$corner.spef ]; then \
	    echo "        $$corner parasitics from sign-off, $(LP_TOP_RUN)/parasitics/$$corner.spef"; \
	  else \
	    echo "        $$corner parasitics from the flow, $(TOP_LP_FINAL)/fxc_top.spef"; \
	  fi; \
	done

check-lp-top:
	@$(lp_need_flows)
	@$(call lp_need,$(LP_TOP_INPUTS),the release 1.2 top's checks)
	@echo "Checks of the release 1.2 top in $(TOP_LP_FINAL), results in $(LP_CHECKS)"
	@$(lp_need_parasitics)
	@status=0; \
	for target in $(LP_TOP_TARGETS); do \
	  $(MAKE) --no-print-directory $$target $(LP_TOP_VARS) || status=1; \
	done; \
	exit $$status

# Reports
# The view against flat table of the last check-lp-top, and the worst paths
# of both levels in each mode.
report-lp:
	@$(lp_need_flows)
	@$(call lp_need,$(addprefix $(TOP_LP_FINAL)/fxc_top.,v spef) $(addprefix $(TILE_LP_FINAL)/fxc_tile.,v spef) \
		$(foreach corner,slow fast,$(TILE_LP_VIEWS)/fxc_tile_$(corner).lib),the release 1.2 reports)
	@$(lp_need_parasitics)
	@status=0; \
	for target in report-flat-table report-worst-paths; do \
	  $(MAKE) --no-print-directory $$target $(LP_TOP_VARS) || status=1; \
	done; \
	exit $$status
