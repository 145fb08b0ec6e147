# gregale-fxc build, from the RTL to the sign-off runs

SHELL := /bin/bash
export TMPDIR := /tmp

# Every tool and sign-off run uses at most this many threads, one run at a time.
THREADS := 8
BUILD := build

.DELETE_ON_ERROR:
.PHONY: all synth-tile synth-top early early-tile early-top check check-tile check-top sim signoff doc-pictures FORCE

all: synth-tile synth-top

# Levels
# The RTL file lists are read from the design descriptions, which sign-off
# reads too. Netlist paths are absolute, as the layout flow names them.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

TILE_RTL := $(call design_files,designs/fxc_tile.json)
TILE_SDCS := constraints/fxc_tile_func.sdc constraints/fxc_tile_flow.sdc
TILE_SYNTH_SDC := constraints/fxc_tile_func.sdc
TILE_SYNTH := $(abspath $(BUILD)/fxc_tile/synth)
TILE_NETLIST := $(TILE_SYNTH)/fxc_tile.v

TILE_VIEWS := $(abspath $(BUILD)/fxc_tile/views)

TOP_RTL := $(call design_files,designs/fxc_top.json)
TOP_SDCS := constraints/fxc_top_func.sdc constraints/fxc_top_flow.sdc
TOP_SYNTH_SDC := constraints/fxc_top_func.sdc
TOP_SYNTH := $(abspath $(BUILD)/fxc_top/synth)
TOP_NETLIST := $(TOP_SYNTH)/fxc_top.v

# Content stamps
# $(1) input files, $(2) settings. The stamp is rewritten only when the
# sha256 of its inputs changes, so a touched but unchanged file redoes
# nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# Tools and their recipes
include tools/tools.mk

# Synthesis
synth-tile: $(TILE_NETLIST)

synth-top: $(TOP_NETLIST)

# Layout
-include $(wildcard flow/*.mk)

# Equivalence, after the layout that writes the placed netlist
include tools/equivalence.mk

# Flow gate
# The placed tile is held to each sign-off mode's constraints, and to legal
# placement and connected supplies, before sign-off sees it.
TILE_MODE_SDCS := constraints/fxc_tile_func.sdc constraints/fxc_tile_shift.sdc

.PHONY: tile-gate check-floorplan check-floorplan-bad ci

tile-gate: tile-place
	@status=0; \
	for sdc in $(TILE_MODE_SDCS); do \
	  ( $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_gate.tcl \
	    RUN_LOG_NAME_STEM=3_gate_$$(basename $$sdc .sdc) \
	    GATE_DB=$(TILE_RESULTS)/3_place.odb GATE_SDC=$$sdc GATE_ROOT=$(CURDIR) ) || status=1; \
	done; \
	exit $$status

# Floorplan and scan check
# The tile is checked on its placed DEF and settings. The top's settings
# are checked always, and its placed DEF once its own layout has written one.
CHECK_FLOORPLAN := $(CURDIR)/scripts/check_floorplan.tcl
TOP_PLACED_DEF := $(BUILD)/fxc_top/place/fxc_top.def

check-floorplan: tile-place
	@status=0; \
	( $(TILE_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=3_check_floorplan \
	  CHECK_DEF=$(TILE_BUILD)/place/fxc_tile.def ) || status=1; \
	top_def=$$(test -f $(TOP_PLACED_DEF) && echo $(abspath $(TOP_PLACED_DEF))); \
	if [ -n "$$top_def" ] && [ ! -f $(TOP_TILE_VIEWS)/fxc_tile.lef ]; then \
	  echo "fxc_top: the placed DEF cannot be read without $(TOP_TILE_VIEWS)/fxc_tile.lef"; status=1; \
	else \
	  mkdir -p $(TOP_BUILD); \
	  ( $(TOP_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=3_check_floorplan \
	    CHECK_DEF=$$top_def ) || status=1; \
	fi; \
	exit $$status

# The check must refuse a copy of the placed tile whose clock pin has been
# moved to the west edge.
FLOORPLAN_CASE := $(TILE_BUILD)/cases/clk_west

check-floorplan-bad: tile-place
	mkdir -p $(FLOORPLAN_CASE)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/tile_clk_west.tcl RUN_LOG_NAME_STEM=3_case_clk_west \
		CASE_DEF=$(TILE_BUILD)/place/fxc_tile.def CASE_OUT=$(FLOORPLAN_CASE)/fxc_tile.def > $(FLOORPLAN_CASE)/case.log 2>&1 \
		|| { tail -20 $(FLOORPLAN_CASE)/case.log; exit 1; }
	@if ( $(TILE_ORFS) run RUN_SCRIPT=$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=3_check_clk_west \
	    CHECK_DEF=$(FLOORPLAN_CASE)/fxc_tile.def ) > $(FLOORPLAN_CASE)/check.log 2>&1; then \
	  echo "The check passed a tile with clk on the west edge."; exit 1; \
	fi
	@grep '^FAIL' $(FLOORPLAN_CASE)/check.log
	@grep -q '^FAIL  clock pin .*clk on the west edge' $(FLOORPLAN_CASE)/check.log \
		|| { echo "The check failed, but not on the clock pin."; exit 1; }
	@echo "The check refused the tile with clk on the west edge, as it should."

# Early sign-off
# Constraints are judged on the placed DEF once the flow has written one,
# and on the synthesized netlist before that.
TILE_EARLY ?= $(firstword $(wildcard $(BUILD)/fxc_tile/place/fxc_tile.def) $(TILE_NETLIST))
TOP_EARLY ?= $(firstword $(wildcard $(BUILD)/fxc_top/place/fxc_top.def) $(TOP_NETLIST))

early: early-tile early-top

early-tile: $(TILE_NETLIST)
	signoff run signoff/fxc_tile.toml -j $(THREADS) --early $(TILE_EARLY) --out $(BUILD)/signoff/fxc_tile.early

early-top: $(TOP_NETLIST)
	signoff run signoff/fxc_top.toml -j $(THREADS) --early $(TOP_EARLY) --out $(BUILD)/signoff/fxc_top.early

# Sources, design descriptions and bench
check: check-tile check-top

check-tile:
	signoff run signoff/fxc_tile.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/fxc_tile.check

check-top:
	signoff run signoff/fxc_top.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/fxc_top.check

# Simulation
ifneq ($(wildcard tests/sim.mk),)
include tests/sim.mk
include tools/simulation.mk
else
sim:
	@echo "tests/sim.mk is missing, so there is no testbench to run" >&2
	@exit 1
endif

# Checks across the hierarchy, and of the final layouts
include scripts/checks.mk
include scripts/layout_checks.mk

# Own checks of the routed tile and top
include scripts/final_checks.mk

# Windows that sign-off's sampled DRC has covered
include scripts/drc_windows.mk

# Power by unit, cell class and Vt, and the levers' bounds, of a signed-off level
include scripts/power.mk

# Full sign-off
# Every level from the RTL to GDS, then the sign-off runs of the tile and
# the top, our own checks and reports on both, and the hand-off views. The
# tile goes first, since the top's synthesis times the tiles by its view and
# the top's run reads its verdict. Each step runs after an earlier failure
# too, unless a step it needs failed, and the summary lists what failed.
# Steps on one line run side by side.
SIGNOFF_LOGS := $(BUILD)/signoff/logs

# RECORD=1 writes the runs' figures to runs/signoff.csv, to be committed
# after a change that moves them. RELEASE=1 applies the release bars, which
# compare every figure with that file and let nothing stand open.
SIGNOFF_RECORD := $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)

# The top's run has the cores to itself once the tile's is done. It runs
# whatever the tile's verdict, since its own levels check judges that run.
SIGNOFF_TOP_THREADS := 12

# The hand-off is built only from levels that are signed off, unless
# HANDOFF_UNSIGNED=1, and then its manifest says so.
HANDOFF_UNSIGNED ?= 0

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@touch $(SIGNOFF_LOGS)/results
	@$(call signoff_step,tile-layout,,$(MAKE) --no-print-directory tile-views tile-picture)
	@( $(call signoff_step,tile-signoff,tile-layout,signoff run signoff/fxc_tile.toml -j $(THREADS) $(SIGNOFF_RECORD) \
		--out $(BUILD)/signoff/fxc_tile) ) & \
	( $(call signoff_step,tile-checks,tile-layout,$(MAKE) --no-print-directory check-final-tile); \
	  $(call signoff_step,top-layout,tile-layout,$(MAKE) --no-print-directory synth-top && \
		$(MAKE) --no-print-directory top-picture) ) & \
	wait
	@$(call signoff_step,top-signoff,tile-layout top-layout,signoff run signoff/fxc_top.toml \
		-j $(SIGNOFF_TOP_THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/fxc_top)
	@( $(call signoff_step,top-checks,top-layout,$(MAKE) --no-print-directory -k check-final-top report-final) ) & \
	( $(call signoff_step,handoff,top-layout,$(MAKE) --no-print-directory handoff HANDOFF_UNSIGNED=$(HANDOFF_UNSIGNED)) ) & \
	wait
	@passed=$$(grep -c ' PASS$$' $(SIGNOFF_LOGS)/results); \
	failed=$$(grep -c ' FAIL$$' $(SIGNOFF_LOGS)/results); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# $(1) step, $(2) the steps it needs, $(3) command
define signoff_step
	missing=; \
	for need in $(2); do grep -qx "$$need PASS" $(SIGNOFF_LOGS)/results || missing="$$missing $$need"; done; \
	if [ -n "$$missing" ]; then \
	  echo "not run, because$$missing failed" > $(SIGNOFF_LOGS)/$(1).log; result=FAIL; \
	elif ( $(3) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
	  result=PASS; \
	else \
	  result=FAIL; \
	fi; \
	echo "$(1) $$result" >> $(SIGNOFF_LOGS)/results; \
	printf '%s  %-18s %s\n' $$result $(1) $(SIGNOFF_LOGS)/$(1).log; \
	grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$(1).log || true
endef

# Continuous integration
# Every step runs and prints PASS or FAIL, also after an earlier failure,
# and keeps its log in build/ci. A step whose input comes from a failed
# step fails without running.
CI := $(BUILD)/ci
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

# $(1) step, $(2) the step it needs or nothing, $(3) command
define ci_step
	@start=$$(date +%s); \
	if [ -n "$(2)" ] && ! grep -qx '$(2) PASS' $(CI)/results; then \
	  echo "not run, because $(2) failed" > $(CI)/$(1).log; result=FAIL; \
	elif ( $(3) ) > $(CI)/$(1).log 2>&1; then \
	  result=PASS; \
	else \
	  result=FAIL; \
	fi; \
	echo "$(1) $$result" >> $(CI)/results; \
	printf '%s  %-20s %5d s   %s\n' $$result $(1) $$(( $$(date +%s) - start )) $(CI)/$(1).log
endef

ci:
	@rm -rf $(CI)
	@mkdir -p $(CI)
	@touch $(CI)/results
	@date +%s > $(CI)/start
	@pids=; for lane in $(CI_LANES); do $(MAKE) --no-print-directory $$lane & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || echo "ci-lane FAIL" >> $(CI)/results; done
	@echo "total $$(( $$(date +%s) - $$(cat $(CI)/start) )) s"
	@passed=$$(grep -c ' PASS$$' $(CI)/results); \
	failed=$$(grep -c ' FAIL$$' $(CI)/results); \
	echo "$$passed passed, $$failed failed" | tee $(CI)/summary; \
	[ $$failed -eq 0 ]

# Lanes of independent steps, run side by side. A step that needs another
# is in its lane, after it. Each lane is a make of its own without a job
# server, so that no flow inside a step runs its stages in parallel. The
# sign-off steps take CI_THREADS cores each.
CI_THREADS := 5
CI_LANES := ci-lane-tile-signoff ci-lane-top-signoff ci-lane-layout

.PHONY: $(CI_LANES)

ci-lane-tile-signoff:
	$(call ci_step,signoff-tile,,signoff run signoff/fxc_tile.toml -j $(CI_THREADS) --only $(CI_SIGNOFF_CHECKS) \
		--out $(CI)/tile)
	$(call ci_step,sim,,$(MAKE) --no-print-directory sim)
	$(call ci_step,check-sim-bad,sim,$(MAKE) --no-print-directory check-cs-hold-bad check-step-15-bad)

ci-lane-top-signoff:
	$(call ci_step,signoff-top,,signoff run signoff/fxc_top.toml -j $(CI_THREADS) --only $(CI_SIGNOFF_CHECKS) \
		--out $(CI)/top)

ci-lane-layout:
	$(call ci_step,tile-place,,$(MAKE) --no-print-directory tile-place)
	$(call ci_step,tile-gate,tile-place,$(MAKE) --no-print-directory tile-gate)
	$(call ci_step,equivalence-tile,tile-place,$(MAKE) --no-print-directory equiv-tile)
	$(call ci_step,early-tile,tile-place,signoff run signoff/fxc_tile.toml -j $(CI_THREADS) \
		--early $(TILE_BUILD)/place/fxc_tile.def --out $(CI)/tile.early)
	$(call ci_step,check-floorplan,tile-place,$(MAKE) --no-print-directory check-floorplan)
	$(call ci_step,check-floorplan-bad,tile-place,$(MAKE) --no-print-directory check-floorplan-bad)
	$(call ci_step,early-top,,$(MAKE) --no-print-directory synth-top && signoff run signoff/fxc_top.toml \
		-j $(CI_THREADS) --early $(TOP_NETLIST) --out $(CI)/top.early)

# Pictures for the README
# Reduced copies of the routed top's and tile's pictures, which the flows
# write (make top-picture, tile-picture). The README shows them.
DOC_PICTURE_WIDTH := 720

doc/images/fxc_top_%.png: $(BUILD)/fxc_top/pictures/fxc_top_%.png
	mkdir -p $(@D)
	convert $< -resize $(DOC_PICTURE_WIDTH)x $@

doc/images/fxc_tile_%.png: $(BUILD)/fxc_tile/pictures/fxc_tile_%.png
	mkdir -p $(@D)
	convert $< -resize $(DOC_PICTURE_WIDTH)x $@

doc-pictures: doc/images/fxc_top_final.png doc/images/fxc_tile_final.png
