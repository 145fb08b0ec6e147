# Power analysis of a routed level from its sign-off run folder

BUILD ?= build
POWER_MAKEFILE := $(lastword $(MAKEFILE_LIST))
POWER_EXE ?= $(shell command -v openroad)
POWER_PYTHON ?= python3
POWER_THREADS := 4
POWER_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Level and run
# POWER_LEVEL names the design and its SDC, POWER_RUN the sign-off run
# folder under $(BUILD)/signoff. The top also needs the tile's views and the
# tile's own run, whose power each tile instance stands for.
POWER_LEVEL ?= fxc_tile
POWER_RUN ?= $(POWER_LEVEL)
POWER_RUN_DIR ?= $(BUILD)/signoff/$(POWER_RUN)
POWER_OUT ?= $(BUILD)/power/$(POWER_RUN)
POWER_SDC ?= constraints/$(POWER_LEVEL)_func.sdc
POWER_TILE_RUN ?= fxc_tile
POWER_TILE_VIEWS ?= $(BUILD)/fxc_tile/views
POWER_TOP_RUN ?= fxc_top

POWER_SWAPS := vt-rvt tree-bufx6f flops-x1

.PHONY: power-report power-levers power-report-all power-report-bad

# Kit and views
# Only the first Liberty file of each group by name is read, as in our
# other checks, because the kit holds a later RVT FF file beside the one
# that sign-off reads.
power_kit_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(sort $(wildcard $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))
POWER_LEFS := $(POWER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(POWER_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(if $(filter fxc_top,$(POWER_LEVEL)),$(POWER_TILE_VIEWS)/fxc_tile.lef)
POWER_VIEW_NAME_SS := slow
POWER_VIEW_NAME_TT := typical

# The tile's view launches its outputs on clk, and the timer's activity
# search never starts at such pins, so every top cell behind a tile output
# would be left without activity. The power part reads a copy whose output
# arcs are combinational, and defines no clock, so that the clock does not
# cross the tile and every pin takes the activity of the file.
POWER_VIEWS := $(POWER_OUT)/views

$(POWER_VIEWS)/fxc_tile_%_power.lib: $(POWER_TILE_VIEWS)/fxc_tile_%.lib
	@mkdir -p $(@D)
	@sed 's/timing_type : rising_edge;/timing_type : combinational;/' $< > $@.new
	@grep -q 'timing_type : combinational;' $@.new || { echo "FAIL  no output arc of $< was changed"; exit 1; }
	@mv $@.new $@

# $(1) corner, $(2) part
power_tile_view = $(if $(filter power,$(2)),$(POWER_VIEWS)/fxc_tile_$(POWER_VIEW_NAME_$(1))_power.lib,\
	$(POWER_TILE_VIEWS)/fxc_tile_$(POWER_VIEW_NAME_$(1)).lib)
power_libs = $(call power_kit_libs,$(1)) $(if $(filter fxc_top,$(POWER_LEVEL)),$(call power_tile_view,$(1),$(2)))

power_need = for file in $(1); do test -f $$file || { echo "FAIL  $$file is missing"; exit 1; }; done

# $(1) corner, $(2) part, $(3) swap or none, $(4) log
power_run = $(call power_need,$(POWER_RUN_DIR)/report.json $(POWER_LEFS) $(call power_libs,$(1),$(2))); \
	test -n "$(POWER_EXE)" || { echo "FAIL  openroad is not installed"; exit 1; }; \
	mkdir -p $(POWER_OUT); \
	POWER_LEVEL=$(POWER_LEVEL) POWER_RUN_DIR=$(POWER_RUN_DIR) POWER_OUT=$(POWER_OUT) POWER_CORNER=$(1) POWER_PART=$(2) \
	POWER_SWAP=$(3) POWER_LEFS='$(POWER_LEFS)' POWER_LIBS='$(call power_libs,$(1),$(2))' POWER_SDC=$(POWER_SDC) \
	POWER_THREADS=$(POWER_THREADS) $(POWER_EXE) -exit -no_init -no_splash -threads $(POWER_THREADS) \
	scripts/power_report.tcl > $(4) 2>&1 \
	|| { grep '^FAIL' $(4) || tail -5 $(4); echo "FAIL  power_report.tcl, $(2) of $(POWER_RUN) at $(1), see $(4)"; exit 1; }

# $(1) more options
power_tables = $(POWER_PYTHON) -B scripts/power_tables.py --level $(POWER_LEVEL) --run-dir $(POWER_RUN_DIR) \
	--reports $(POWER_OUT) $(if $(filter fxc_top,$(POWER_LEVEL)),--tile-run-dir $(BUILD)/signoff/$(POWER_TILE_RUN) \
	--tile-summary $(BUILD)/power/$(POWER_TILE_RUN)/summary.json) $(1)

POWER_INPUTS := $(wildcard $(POWER_RUN_DIR)/report.json) scripts/power_report.tcl
POWER_POWER_VIEW_SS := $(if $(filter fxc_top,$(POWER_LEVEL)),$(call power_tile_view,SS,power))
POWER_POWER_VIEW_TT := $(if $(filter fxc_top,$(POWER_LEVEL)),$(call power_tile_view,TT,power))

# Slow corner
# Setup slack in the functional mode on sign-off's SS parasitics, with the
# connectivity that the tables attribute flat cells by, then leakage and
# power at SS on the workload's TT activity.
POWER_TIMING := $(addprefix $(POWER_OUT)/,SS_endpoints.tsv SS_cell_slack.tsv SS_budgets.tsv nets.tsv)
POWER_POWER := $(addprefix $(POWER_OUT)/,SS_instances.tsv SS_power.txt)

$(POWER_TIMING) &: $(POWER_INPUTS) $(POWER_SDC)
	@echo "Setup slack of $(POWER_RUN_DIR) at SS in $(POWER_OUT)"
	@$(call power_run,SS,timing,none,$(POWER_OUT)/SS_timing.log)

$(POWER_POWER) &: $(POWER_INPUTS) $(POWER_POWER_VIEW_SS)
	@echo "Power of $(POWER_RUN_DIR) at SS in $(POWER_OUT)"
	@$(call power_run,SS,power,none,$(POWER_OUT)/SS_power.log)

power-report: $(POWER_TIMING) $(POWER_POWER)
	@$(call power_tables,--tables $(POWER_OUT)/tables.txt --summary $(POWER_OUT)/summary.json)

# What-if swaps
# Each swap changes cells of the routed level in place and keeps sign-off's
# parasitics and the workload's activity. Power at TT, and leakage and setup
# slack at SS, bound what the swap can give before timing is repaired.
POWER_LEVER_TABLES := $(foreach swap,$(POWER_SWAPS),$(addprefix $(POWER_OUT)/,TT_$(swap)_instances.tsv \
	SS_$(swap)_instances.tsv SS_$(swap)_endpoints.tsv))

$(POWER_OUT)/TT_%_instances.tsv: $(POWER_INPUTS) $(POWER_POWER_VIEW_TT)
	@echo "Swap $* on $(POWER_RUN_DIR), power at TT"
	@$(call power_run,TT,power,$*,$(POWER_OUT)/TT_$*_power.log)

$(POWER_OUT)/SS_%_instances.tsv: $(POWER_INPUTS) $(POWER_POWER_VIEW_SS)
	@echo "Swap $* on $(POWER_RUN_DIR), power at SS"
	@$(call power_run,SS,power,$*,$(POWER_OUT)/SS_$*_power.log)

$(POWER_OUT)/SS_%_endpoints.tsv: $(POWER_INPUTS) $(POWER_SDC)
	@echo "Swap $* on $(POWER_RUN_DIR), setup slack at SS"
	@$(call power_run,SS,timing,$*,$(POWER_OUT)/SS_$*_timing.log)

power-levers: $(POWER_TIMING) $(POWER_POWER) $(POWER_LEVER_TABLES)
	@$(call power_tables,--tables $(POWER_OUT)/tables.txt --summary $(POWER_OUT)/summary.json \
		$(foreach swap,$(POWER_SWAPS),--lever $(swap)=$(POWER_OUT)/TT_$(swap)_instances.tsv))

# The tile first, whose figures the top's block totals take. Each level is
# made by this file alone, with the Makefile's build folder.
power_level = $(MAKE) --no-print-directory -f $(POWER_MAKEFILE) BUILD=$(BUILD) POWER_LEVEL=$(1) POWER_RUN=$(2)

power-report-all:
	@$(call power_level,fxc_tile,$(POWER_TILE_RUN)) power-report
	@$(call power_level,fxc_top,$(POWER_TOP_RUN)) power-report

# Bad input
# A copy of the run's instance table that stops in the middle of a row, as
# a file cut while it was written, must be refused.
POWER_BAD := $(BUILD)/power/bad

power-report-bad: $(POWER_TIMING) $(POWER_POWER)
	@mkdir -p $(POWER_BAD)
	@rm -f $(POWER_BAD)/tables.txt $(POWER_BAD)/summary.json
	@sed -f tests/cases/power_instances_cut.sed $(POWER_RUN_DIR)/power/instances.tsv > $(POWER_BAD)/instances.tsv
	@if $(call power_tables,--instances $(POWER_BAD)/instances.tsv --tables $(POWER_BAD)/tables.txt \
	    --summary $(POWER_BAD)/summary.json) > $(POWER_BAD)/tables.log 2>&1; then \
	  echo "The power tables took an instance table cut short."; exit 1; \
	fi
	@grep '^FAIL' $(POWER_BAD)/tables.log
	@grep -q '^FAIL  $(POWER_BAD)/instances.tsv line [0-9]*: [0-9] fields, not 6' $(POWER_BAD)/tables.log \
		|| { echo "The power tables failed, but not on the cut row."; exit 1; }
	@test ! -f $(POWER_BAD)/tables.txt || { echo "The power tables wrote tables from a cut input."; exit 1; }
	@echo "The power tables refused the instance table cut short, as they should."
