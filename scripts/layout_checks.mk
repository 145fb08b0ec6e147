# Checks of the routed tile and top: SLVT share at each level and over the block, and the monitor's keep-out

LAYOUT_CHECKS ?= $(BUILD)/checks/layout
LAYOUT_EXE ?= $(shell command -v openroad)
LAYOUT_PYTHON ?= $(PYTHON_EXE)
LAYOUT_THREADS := 4
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_LAYER_MAP := $(LAYOUT_PLATFORM)/KLayout/asap7.lyt

LAYOUT_TILE_DEF ?= $(BUILD)/fxc_tile/final/fxc_tile.def
LAYOUT_TILE_LEF ?= $(BUILD)/fxc_tile/views/fxc_tile.lef
LAYOUT_TOP_DEF ?= $(BUILD)/fxc_top/final/fxc_top.def
LAYOUT_TOP_FLOORPLAN_DEF ?= $(BUILD)/fxc_top/floorplan/fxc_top.def
LAYOUT_TOP_GDS ?= $(BUILD)/fxc_top/final/fxc_top.gds

.PHONY: check-layout-final check-slvt-final check-keepout-final check-keepout-def check-keepout-gds \
	check-slvt-bad check-keepout-bad check-keepout-gds-bad

# Runs
# The LEFs go in as the flow names them: the cells of every Vt and the
# tile's view.
layout_lefs = TECH_LEF=$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	SC_LEF=$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	ADDITIONAL_LEFS='$(foreach vt,R SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LAYOUT_TILE_LEF)'

# $(1) files that must exist
layout_need = for file in $(1); do test -f $$file || { echo "FAIL  $$file is missing"; exit 1; }; done
layout_need_openroad = test -n "$(LAYOUT_EXE)" || { echo "FAIL  openroad is not installed"; exit 1; }
layout_need_python = test -x "$(LAYOUT_PYTHON)" || { echo "FAIL  no Python with klayout's module (PYTHON_EXE)"; exit 1; }

# $(1) script, $(2) log
layout_run = $(LAYOUT_EXE) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) $(1) > $(2) 2>&1

# Prints the verdicts of a log and fails on a non-zero exit, a FAIL line or
# a log without a verdict. Follows the command whose exit it judges.
# $(1) log
layout_verdict = status=$$?; \
	grep -E '^(PASS|FAIL|Cells with)' $(1) || { echo "FAIL  no verdict, see $(1)"; tail -5 $(1); status=1; }; \
	grep -q '^FAIL' $(1) && status=1; \
	exit $$status

# The limit, CHECK_MAX_SLVT_PCT, is the one the tile's own check takes.
# $(1) DEF of the top, $(2) DEF of the tile, $(3) log
layout_slvt = $(layout_lefs) CHECK_DEF=$(1) CHECK_PART_DEFS=$(2) CHECK_WHAT=slvt CHECK_MAX_SLVT_PCT=$(CHECK_MAX_SLVT_PCT) \
	$(call layout_run,scripts/check_cells.tcl,$(3))

# The routed DEF has lost its routing obstructions to the stock final
# report, so both keep-out checks take them from the floorplan's DEF.
# $(1) DEF of the top, $(2) log
layout_keepout_def = $(layout_lefs) DESIGN_NAME=fxc_top CHECK_STAGE=routed CHECK_DEF=$(1) \
	CHECK_FLOORPLAN_DEF=$(LAYOUT_TOP_FLOORPLAN_DEF) $(call layout_run,scripts/check_floorplan.tcl,$(2))

# $(1) GDS of the top, $(2) DEF of the top, $(3) log
layout_keepout_gds = $(LAYOUT_PYTHON) scripts/check_keepout_gds.py --gds $(1) --def $(2) \
	--keep-out-def $(LAYOUT_TOP_FLOORPLAN_DEF) --layer-map $(LAYOUT_LAYER_MAP) > $(3) 2>&1

# Every check and every bad-input case, each run after a failure too
LAYOUT_CHECK_TARGETS := check-slvt-final check-keepout-def check-keepout-gds check-slvt-bad check-keepout-bad \
	check-keepout-gds-bad

check-layout-final:
	@status=0; \
	for target in $(LAYOUT_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# SLVT share
# The tile and the top's own cells are counted from their final DEFs, and
# the block as every tile instance of the top together with the top's own
# cells.
check-slvt-final:
	@$(layout_need_openroad)
	@$(call layout_need,$(LAYOUT_TILE_DEF) $(LAYOUT_TOP_DEF) $(LAYOUT_TILE_LEF))
	@mkdir -p $(LAYOUT_CHECKS)
	@echo "SLVT share of $(LAYOUT_TILE_DEF) and $(LAYOUT_TOP_DEF)"
	@$(call layout_slvt,$(LAYOUT_TOP_DEF),$(LAYOUT_TILE_DEF),$(LAYOUT_CHECKS)/slvt.log); \
	$(call layout_verdict,$(LAYOUT_CHECKS)/slvt.log)

# Keep-out and channels
# The routed DEF is held to the tile array, the channels and the keep-out,
# with no cell and no shape on M1 to M7 inside it. The GDS is held to the
# keep-out alone, on every shape of those layers, the cells' own included.
check-keepout-final:
	@status=0; \
	for target in check-keepout-def check-keepout-gds; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

check-keepout-def:
	@$(layout_need_openroad)
	@$(call layout_need,$(LAYOUT_TOP_DEF) $(LAYOUT_TOP_FLOORPLAN_DEF) $(LAYOUT_TILE_LEF))
	@mkdir -p $(LAYOUT_CHECKS)
	@echo "Tile array and keep-out of $(LAYOUT_TOP_DEF)"
	@$(call layout_keepout_def,$(LAYOUT_TOP_DEF),$(LAYOUT_CHECKS)/keepout_def.log); \
	$(call layout_verdict,$(LAYOUT_CHECKS)/keepout_def.log)

check-keepout-gds:
	@$(layout_need_python)
	@$(call layout_need,$(LAYOUT_TOP_GDS) $(LAYOUT_TOP_DEF) $(LAYOUT_TOP_FLOORPLAN_DEF) $(LAYOUT_LAYER_MAP))
	@mkdir -p $(LAYOUT_CHECKS)
	@echo "Keep-out of $(LAYOUT_TOP_GDS)"
	@$(call layout_keepout_gds,$(LAYOUT_TOP_GDS),$(LAYOUT_TOP_DEF),$(LAYOUT_CHECKS)/keepout_gds.log); \
	$(call layout_verdict,$(LAYOUT_CHECKS)/keepout_gds.log)

# Bad inputs
# Copies of the tile and the top with every LVT and RVT cell swapped to
# SLVT must fail at both levels and over the block.
LAYOUT_SLVT_BAD := $(LAYOUT_CHECKS)/slvt_bad

check-slvt-bad:
	@$(layout_need_openroad)
	@$(call layout_need,$(LAYOUT_TILE_DEF) $(LAYOUT_TOP_DEF) $(LAYOUT_TILE_LEF))
	@mkdir -p $(LAYOUT_SLVT_BAD)
	@sed -f tests/cases/slvt_swap.sed $(LAYOUT_TILE_DEF) > $(LAYOUT_SLVT_BAD)/fxc_tile.def
	@sed -f tests/cases/slvt_swap.sed $(LAYOUT_TOP_DEF) > $(LAYOUT_SLVT_BAD)/fxc_top.def
	@if $(call layout_slvt,$(LAYOUT_SLVT_BAD)/fxc_top.def,$(LAYOUT_SLVT_BAD)/fxc_tile.def,$(LAYOUT_SLVT_BAD)/slvt.log); then \
	  echo "The SLVT check passed a tile and a top swapped to SLVT."; exit 1; \
	fi
	@grep '^FAIL' $(LAYOUT_SLVT_BAD)/slvt.log
	@for level in fxc_tile fxc_top block; do \
	  grep -q "^FAIL  $$level SLVT share" $(LAYOUT_SLVT_BAD)/slvt.log \
	    || { echo "The SLVT check failed, but not on the $$level share."; exit 1; }; \
	done
	@echo "The SLVT check refused the tile and the top swapped to SLVT, as it should."

# A copy of the routed top with a buffer and an M3 wire moved into the
# keep-out must fail on both.
LAYOUT_KEEPOUT_BAD := $(LAYOUT_CHECKS)/keepout_bad

check-keepout-bad:
	@$(layout_need_openroad)
	@$(call layout_need,$(LAYOUT_TOP_DEF) $(LAYOUT_TOP_FLOORPLAN_DEF) $(LAYOUT_TILE_LEF))
	@mkdir -p $(LAYOUT_KEEPOUT_BAD)
	@$(layout_lefs) CASE_DEF=$(LAYOUT_TOP_DEF) CASE_OUT=$(LAYOUT_KEEPOUT_BAD)/fxc_top.def \
		$(call layout_run,tests/cases/keepout_intrusion.tcl,$(LAYOUT_KEEPOUT_BAD)/case.log) \
		|| { tail -20 $(LAYOUT_KEEPOUT_BAD)/case.log; exit 1; }
	@grep -E '^(moved|added)' $(LAYOUT_KEEPOUT_BAD)/case.log
	@if $(call layout_keepout_def,$(LAYOUT_KEEPOUT_BAD)/fxc_top.def,$(LAYOUT_KEEPOUT_BAD)/check.log); then \
	  echo "The keep-out check passed a top with a buffer and a wire in the keep-out."; exit 1; \
	fi
	@grep '^FAIL' $(LAYOUT_KEEPOUT_BAD)/check.log
	@grep -q '^FAIL  keep-out cells  *1 cells inside' $(LAYOUT_KEEPOUT_BAD)/check.log \
		|| { echo "The keep-out check failed, but not on the buffer."; exit 1; }
	@grep -q '^FAIL  keep-out wires  *1 inside' $(LAYOUT_KEEPOUT_BAD)/check.log \
		|| { echo "The keep-out check failed, but not on the M3 wire."; exit 1; }
	@echo "The keep-out check refused the top with a buffer and a wire in the keep-out, as it should."

# A copy of the routed top's GDS with one M3 box in the keep-out must fail
# on M3.
check-keepout-gds-bad:
	@$(layout_need_python)
	@$(call layout_need,$(LAYOUT_TOP_GDS) $(LAYOUT_TOP_DEF) $(LAYOUT_TOP_FLOORPLAN_DEF) $(LAYOUT_LAYER_MAP))
	@mkdir -p $(LAYOUT_KEEPOUT_BAD)
	@$(LAYOUT_PYTHON) -B tests/cases/keepout_gds_box.py --gds $(LAYOUT_TOP_GDS) --def $(LAYOUT_TOP_DEF) \
		--layer-map $(LAYOUT_LAYER_MAP) --out $(LAYOUT_KEEPOUT_BAD)/fxc_top.gds
	@if $(call layout_keepout_gds,$(LAYOUT_KEEPOUT_BAD)/fxc_top.gds,$(LAYOUT_TOP_DEF),$(LAYOUT_KEEPOUT_BAD)/gds.log); then \
	  echo "The GDS keep-out check passed a GDS with an M3 box in the keep-out."; exit 1; \
	fi
	@grep '^FAIL' $(LAYOUT_KEEPOUT_BAD)/gds.log
	@grep -q '^FAIL  keep-out in GDS .*um from ([^)]*): M3 [0-9]*/[0-9]*: 1 polygons in ([^;]*$$' $(LAYOUT_KEEPOUT_BAD)/gds.log \
		|| { echo "The GDS keep-out check failed, but not on the M3 box alone."; exit 1; }
	@echo "The GDS keep-out check refused the GDS with an M3 box in the keep-out, as it should."
