# Own checks and reports on the routed tile and top

FINAL_CHECKS ?= $(BUILD)/checks_final
FINAL_TILE_WORK = $(abspath $(FINAL_CHECKS))/tile
FINAL_TILE_PLACED_DEF = $(TILE_RESULTS)/3_place.odb.def
FINAL_TOP_RUN = $(BUILD)/signoff/fxc_top

.PHONY: check-final-tile check-final-top report-final final-tile-floorplan final-tile-floorplan-bad

# $(1) files that must exist and not be empty, $(2) what needs them
final_need = missing=; \
	for file in $(1); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "FAIL  $(2) cannot run, because these are missing or empty:"; printf '        %s\n' $$missing; exit 1; \
	fi

# Tile
# The tile's own checks run in a sub-make whose layout targets are taken as
# made, so that a check never starts a layout stage. The stock flow's
# folders are set on the sub-make's command line, which reaches the stock
# flow through MAKEFLAGS, so that its logs go to the check folder and not to
# the tile's build. The floorplan check reads the DEF of the placed
# database, which the flow writes whether or not tile-place copied it.
FINAL_TILE_INPUTS = $(addprefix $(TILE_FINAL)/fxc_tile.,def spef) $(TILE_VIEWS)/fxc_tile.lef \
	$(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/fxc_tile_$(corner).lib) $(FINAL_TILE_PLACED_DEF)

FINAL_TILE_MAKE = $(MAKE) --no-print-directory -o tile-views -o tile-eco TILE_LOGS=$(FINAL_TILE_WORK)/logs \
	LOG_DIR=$(FINAL_TILE_WORK)/logs RESULTS_DIR=$(FINAL_TILE_WORK)/results OBJECTS_DIR=$(FINAL_TILE_WORK)/objects \
	REPORTS_DIR=$(FINAL_TILE_WORK)/reports

check-final-tile:
	@$(call final_need,$(FINAL_TILE_INPUTS),the tile's checks)
	@mkdir -p $(FINAL_TILE_WORK)/logs
	@echo "Checks of the tile in $(TILE_BUILD), logs in $(FINAL_TILE_WORK)/logs"
	@status=0; \
	for target in check-tile-views check-tile-clock check-tile-utilization check-tile-slvt final-tile-floorplan \
	    final-tile-floorplan-bad; do \
	  $(FINAL_TILE_MAKE) $$target || status=1; \
	done; \
	exit $$status

final-tile-floorplan:
	@$(TILE_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=3_check_floorplan CHECK_DEF=$(FINAL_TILE_PLACED_DEF) \
		> $(TILE_LOGS)/3_check_floorplan.out 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL)' $(TILE_LOGS)/3_check_floorplan.out || { echo "FAIL  the floorplan check did not run"; status=1; }; \
	exit $$status

# The placed tile with its clock pin moved to the west edge must fail on the
# clock pin.
FINAL_FLOORPLAN_CASE = $(FINAL_TILE_WORK)/clk_west

final-tile-floorplan-bad:
	@mkdir -p $(FINAL_FLOORPLAN_CASE)
	@$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/tile_clk_west.tcl RUN_LOG_NAME_STEM=3_case_clk_west \
		CASE_DEF=$(FINAL_TILE_PLACED_DEF) CASE_OUT=$(FINAL_FLOORPLAN_CASE)/fxc_tile.def > $(FINAL_FLOORPLAN_CASE)/case.log 2>&1 \
		|| { tail -20 $(FINAL_FLOORPLAN_CASE)/case.log; exit 1; }
	@if $(TILE_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=3_check_clk_west \
	    CHECK_DEF=$(FINAL_FLOORPLAN_CASE)/fxc_tile.def > $(FINAL_FLOORPLAN_CASE)/check.log 2>&1; then \
	  echo "The floorplan check passed a tile with clk on the west edge."; exit 1; \
	fi
	@grep '^FAIL' $(FINAL_FLOORPLAN_CASE)/check.log
	@grep -q '^FAIL  clock pin .*clk on the west edge' $(FINAL_FLOORPLAN_CASE)/check.log \
		|| { echo "The floorplan check failed, but not on the clock pin."; exit 1; }
	@echo "The floorplan check refused the tile with clk on the west edge, as it should."

# Top
# The checks across the hierarchy and of the final layout, each with its bad
# cases.
FINAL_TOP_TARGETS := check-flat-timing check-flat-timing-untied check-flat-timing-untied-bad check-flat-timing-bad \
	check-flat-joint-bad check-flat-clock check-tile-hop-bad check-top-skew-bad check-scan-shift check-scan-shift-bad \
	check-x-reset check-x-reset-bad check-slvt-final check-slvt-bad check-keepout-def check-keepout-bad \
	check-keepout-gds check-keepout-gds-bad check-sync-jitter check-sync-jitter-bad

FINAL_TOP_VARS = CHECKS=$(FINAL_CHECKS) LAYOUT_CHECKS=$(FINAL_CHECKS)/layout

FINAL_TOP_INPUTS = $(addprefix $(TOP_FINAL)/fxc_top.,v def gds spef) $(addprefix $(TILE_FINAL)/fxc_tile.,v def spef) \
	$(TILE_VIEWS)/fxc_tile.lef $(foreach corner,$(CHECK_CORNERS),$(TILE_VIEWS)/fxc_tile_$(corner).lib) \
	$(LAYOUT_TOP_FLOORPLAN_DEF)

# A sign-off run without its report may still be writing its parasitics,
# which the timing checks would then read in part.
final_need_parasitics = \
	if [ -d $(FINAL_TOP_RUN) ] && [ ! -s $(FINAL_TOP_RUN)/report.json ]; then \
	  echo "FAIL  $(FINAL_TOP_RUN) holds no report.json, so sign-off may still be writing its parasitics"; exit 1; \
	fi; \
	for corner in SS TT FF; do \
	  if [ -s $(FINAL_TOP_RUN)/parasitics/$$corner.spef ]; then \
	    echo "        $$corner parasitics from sign-off, $(FINAL_TOP_RUN)/parasitics/$$corner.spef"; \
	  else \
	    echo "        $$corner parasitics from the flow, $(TOP_FINAL)/fxc_top.spef"; \
	  fi; \
	done

check-final-top:
	@$(call final_need,$(FINAL_TOP_INPUTS),the top's checks)
	@echo "Checks of the top in $(TOP_FINAL), results in $(FINAL_CHECKS)"
	@$(final_need_parasitics)
	@status=0; \
	for target in $(FINAL_TOP_TARGETS); do \
	  $(MAKE) --no-print-directory $$target $(FINAL_TOP_VARS) || status=1; \
	done; \
	exit $$status

# Reports
# The view against flat table of the last check-final-top, and the worst
# paths of both levels in each mode.
report-final:
	@$(call final_need,$(addprefix $(TOP_FINAL)/fxc_top.,v spef) $(addprefix $(TILE_FINAL)/fxc_tile.,v spef) \
		$(foreach corner,slow fast,$(TILE_VIEWS)/fxc_tile_$(corner).lib),the reports)
	@$(final_need_parasitics)
	@status=0; \
	for target in report-flat-table report-worst-paths; do \
	  $(MAKE) --no-print-directory $$target $(FINAL_TOP_VARS) || status=1; \
	done; \
	exit $$status
