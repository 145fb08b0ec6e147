# Hand-off views for chip integration
#
# make handoff copies the final files of both levels and writes the block's
# abstract from the top's final database. It runs no layout stage: a missing
# final file stops it. CHECK_LEFS and CHECK_LIBS_* come from scripts/checks.mk.

HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF).logs
HANDOFF_CHECK = $(HANDOFF_LOGS)/check
HANDOFF_SIGNOFF := $(BUILD)/signoff
HANDOFF_UNSIGNED ?= 0
HANDOFF_THREADS := 4
HANDOFF_TIMER = $(TILE_VIEW_EXE)
HANDOFF_CORNERS := slow typical fast

# Final files
HANDOFF_TILE_FINAL ?= $(BUILD)/fxc_tile/final
HANDOFF_TILE_VIEWS ?= $(BUILD)/fxc_tile/views
HANDOFF_TILE_SIGNOFF ?= fxc_tile
HANDOFF_TOP_FINAL ?= $(BUILD)/fxc_top/final
HANDOFF_TOP_SIGNOFF ?= fxc_top
HANDOFF_RELEASE ?= 2.0: 20 taps a tile, and cs_data held through a core reset (runs/fxc_tile_*.rst, runs/fxc_top_*.rst)
HANDOFF_INPUTS := $(HANDOFF_TILE_FINAL)/fxc_tile.gds $(HANDOFF_TILE_FINAL)/fxc_tile.v $(HANDOFF_TILE_FINAL)/fxc_tile.spef \
	$(HANDOFF_TILE_VIEWS)/fxc_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/fxc_tile_$(corner).lib) \
	$(foreach name,gds v spef odb def,$(HANDOFF_TOP_FINAL)/fxc_top.$(name)) \
	$(foreach level,fxc_tile fxc_top,$(foreach mode,func shift,constraints/$(level)_$(mode).sdc))

.PHONY: handoff check-handoff check-handoff-bad check-handoff-sdc-bad check-handoff-budget-bad doc-pins

# Copies
# $(1) source, $(2) file in the hand-off folder, $(3) view
handoff_copy = cp $(1) $(HANDOFF)/$(2) && printf '%s\t%s\t%s\n' "$(2)" "$(3)" "$(1)" >> $(HANDOFF_LOGS)/sources.tsv

# Each mode's SDC goes out with the project's own sourced files written into
# it and its port budgets resolved, so that it sources nothing. Once the
# clock tree is built, the sign-off command's procedures make each budget
# count from the clock pin of the register nearest the mean clock arrival.
# The timer reads the project's SDC on the hand-off's own netlist, views and
# parasitics at all three corners, and the hand-off SDC names the register
# that it picked. A second session reads the hand-off SDC instead, and the
# constraints as the timer holds them and the slack at every port and corner
# must be the same in both.
HANDOFF_SDC_WORK = $(HANDOFF_LOGS)/sdc

# $(1) level, $(2) mode, $(3) resolve or verify, $(4) another hand-off folder
handoff_sdc_session = HANDOFF=$(or $(4),$(HANDOFF)) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_STEP=$(3) \
	HANDOFF_WORK=$(or $(4:%=%.logs/sdc),$(HANDOFF_SDC_WORK))/$(1)_$(2) HANDOFF_LEFS='$(CHECK_LEFS)' HANDOFF_LIBS_slow='$(CHECK_LIBS_slow)' \
	HANDOFF_LIBS_typical='$(CHECK_LIBS_typical)' HANDOFF_LIBS_fast='$(CHECK_LIBS_fast)' \
	$(HANDOFF_TIMER) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/scripts/handoff_sdc.tcl \
	> $(or $(4:%=%.logs/sdc),$(HANDOFF_SDC_WORK))/$(1)_$(2)/$(3).log 2>&1

# $(1) level, $(2) mode
define handoff_sdc
	@mkdir -p $(HANDOFF_SDC_WORK)/$(1)_$(2)
	@echo "Port budgets of $(1) in $(2) mode, resolved at SS, TT and FF"
	@$(call handoff_sdc_session,$(1),$(2),resolve) \
		|| { grep '^FAIL' $(HANDOFF_SDC_WORK)/$(1)_$(2)/resolve.log || tail -5 $(HANDOFF_SDC_WORK)/$(1)_$(2)/resolve.log; \
		     echo "FAIL  the budgets of $(1)_$(2).sdc were not resolved"; exit 1; }
	@sed -n 's/^Resolved /  /p' $(HANDOFF_SDC_WORK)/$(1)_$(2)/resolve.log
	@$(call handoff_sdc_session,$(1),$(2),verify); status=$$?; \
	grep -E '^(PASS|FAIL)' $(HANDOFF_SDC_WORK)/$(1)_$(2)/verify.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(HANDOFF_SDC_WORK)/$(1)_$(2)/verify.log; then \
	  tail -3 $(HANDOFF_SDC_WORK)/$(1)_$(2)/verify.log; echo "FAIL  $(1)_$(2).sdc does not time as constraints/$(1)_$(2).sdc"; exit 1; \
	fi
	@printf '%s\t%s\t%s\n' '$(1)/$(1)_$(2).sdc' 'SDC, $(2) mode, sourced project files inlined and port budgets resolved' \
		'constraints/$(1)_$(2).sdc' >> $(HANDOFF_LOGS)/sources.tsv
endef

# Sign-off's extraction at each corner where it is complete, else the flow's
# own, which sign-off then did not read.
# $(1) level
define handoff_spef
	@parasitics=$(HANDOFF_SIGNOFF)/$(HANDOFF_RUN_$(1))/parasitics; \
	if [ -s $$parasitics/SS.spef ] && [ -s $$parasitics/TT.spef ] && [ -s $$parasitics/FF.spef ]; then \
	  for corner in SS TT FF; do \
	    $(call handoff_copy,$$parasitics/$$corner.spef,$(1)/$(1)_$$corner.spef,SPEF at $$corner from the sign-off extraction) || exit 1; \
	  done; \
	  printf 'parasitics $(1)\tsign-off extraction at SS, TT and FF\n' >> $(HANDOFF_LOGS)/notes.tsv; \
	else \
	  $(call handoff_copy,$(HANDOFF_FLOW_SPEF_$(1)),$(1)/$(1).spef,SPEF from the flow extraction) || exit 1; \
	  printf 'parasitics $(1)\tthe flow extraction, one file for every corner, because %s does not hold SS.spef, TT.spef and FF.spef\n' \
	    $$parasitics >> $(HANDOFF_LOGS)/notes.tsv; \
	fi
endef

HANDOFF_FLOW_SPEF_fxc_tile := $(HANDOFF_TILE_FINAL)/fxc_tile.spef
HANDOFF_FLOW_SPEF_fxc_top := $(HANDOFF_TOP_FINAL)/fxc_top.spef

# Sign-off run of each level
HANDOFF_RUN_fxc_tile := $(HANDOFF_TILE_SIGNOFF)
HANDOFF_RUN_fxc_top := $(HANDOFF_TOP_SIGNOFF)

# Hand-off folder
handoff:
	@missing=; \
	for file in $(HANDOFF_INPUTS); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "FAIL  the hand-off is built from the final files of both levels, and these are missing or empty:"; \
	  printf '        %s\n' $$missing; \
	  echo "      make tile-views and make top-eco write them. make handoff runs no layout stage."; \
	  exit 1; \
	fi
	@test -n "$(PNR_EXE)" || { echo "FAIL  the router is not installed, and it writes the block's abstract"; exit 1; }
	@test -n "$(HANDOFF_TIMER)" || { echo "FAIL  the timer (openroad) is not installed, and it resolves the port budgets"; exit 1; }
	@rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF)/fxc_tile $(HANDOFF)/fxc_top $(HANDOFF_LOGS)
	@touch $(HANDOFF_LOGS)/sources.tsv $(HANDOFF_LOGS)/notes.tsv
	@echo "Hand-off in $(HANDOFF)"

	@$(call handoff_copy,$(HANDOFF_TILE_FINAL)/fxc_tile.gds,fxc_tile/fxc_tile.gds,GDS)
	@$(call handoff_copy,$(HANDOFF_TILE_VIEWS)/fxc_tile.lef,fxc_tile/fxc_tile.lef,abstract LEF)
	@$(call handoff_copy,$(HANDOFF_TILE_VIEWS)/fxc_tile_slow.lib,fxc_tile/fxc_tile_slow.lib,Liberty at SS)
	@$(call handoff_copy,$(HANDOFF_TILE_VIEWS)/fxc_tile_typical.lib,fxc_tile/fxc_tile_typical.lib,Liberty at TT)
	@$(call handoff_copy,$(HANDOFF_TILE_VIEWS)/fxc_tile_fast.lib,fxc_tile/fxc_tile_fast.lib,Liberty at FF)
	@$(call handoff_copy,$(HANDOFF_TILE_FINAL)/fxc_tile.v,fxc_tile/fxc_tile.v,final netlist)
	$(call handoff_spef,fxc_tile)
	$(call handoff_sdc,fxc_tile,func)
	$(call handoff_sdc,fxc_tile,shift)

	@$(call handoff_copy,$(HANDOFF_TOP_FINAL)/fxc_top.gds,fxc_top/fxc_top.gds,GDS with the tiles merged)
	@$(call handoff_copy,$(HANDOFF_TOP_FINAL)/fxc_top.v,fxc_top/fxc_top.v,final netlist)
	$(call handoff_spef,fxc_top)
	$(call handoff_sdc,fxc_top,func)
	$(call handoff_sdc,fxc_top,shift)

	@echo "Abstract of fxc_top from $(HANDOFF_TOP_FINAL)/fxc_top.odb"
	@cd $(HANDOFF_LOGS) && HANDOFF_ODB=$(abspath $(HANDOFF_TOP_FINAL)/fxc_top.odb) HANDOFF_LEF=$(abspath $(HANDOFF)/fxc_top/fxc_top.lef) \
		$(PNR_EXE) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(CURDIR)/flow/scripts/handoff_block_lef.tcl \
		> block_lef.log 2>&1 || { tail -5 block_lef.log; echo "FAIL  the block's abstract was not written"; exit 1; }
	@sed -n '/^Abstract of/,$$p' $(HANDOFF_LOGS)/block_lef.log
	@printf '%s\t%s\t%s\n' fxc_top/fxc_top.lef 'abstract LEF with the keep-out and the M8 and M9 supply straps' \
		$(HANDOFF_TOP_FINAL)/fxc_top.odb >> $(HANDOFF_LOGS)/sources.tsv
	@printf 'SDC\tport budgets count from the register nearest the mean clock arrival at SS, TT and FF, with the parasitics above\n' \
		>> $(HANDOFF_LOGS)/notes.tsv

	@HANDOFF=$(HANDOFF) HANDOFF_SOURCES=$(HANDOFF_LOGS)/sources.tsv HANDOFF_NOTES=$(HANDOFF_LOGS)/notes.tsv \
		HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_UNSIGNED=$(HANDOFF_UNSIGNED) \
		HANDOFF_TILE_SIGNOFF=$(HANDOFF_TILE_SIGNOFF) HANDOFF_TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) \
		HANDOFF_RELEASE='$(HANDOFF_RELEASE)' tclsh flow/scripts/handoff_manifest.tcl
	@$(MAKE) --no-print-directory check-handoff

# Read-back
# Every view is read once more: the files and the GDS by KLayout, the views
# in the timer, the block's abstract against the final layout. Each mode's
# SDC is read in a copy of the folder, where no read may leave the copy, and
# must set every constraint that the project's SDC sets, read in a session
# of its own, with the same slack at every port. A session that stops
# without a verdict fails.
HANDOFF_TOP_DEF ?= $(HANDOFF_TOP_FINAL)/fxc_top.def
HANDOFF_KEEP_OUT_DEF ?= $(TOP_ECO_RESULTS)/6_final.odb.def
handoff_path = $(abspath $(HANDOFF))
HANDOFF_COPY = $(HANDOFF_CHECK)/folder
handoff_copy_path = $(abspath $(HANDOFF_COPY))

# $(1) log name, $(2) label, $(3) settings of the session
define handoff_session
	( cd $(HANDOFF_CHECK) && CHECK_LABEL='$(2)' $(3) $(HANDOFF_TIMER) -exit -no_init -no_splash \
	  -threads $(HANDOFF_THREADS) $(CURDIR)/scripts/check_handoff.tcl > $(1).log 2>&1 ); status=$$?; \
	grep -E '^(PASS|FAIL|NOTE)' $(HANDOFF_CHECK)/$(1).log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(HANDOFF_CHECK)/$(1).log; then \
	  echo "FAIL  $(2): the session stopped with exit $$status, see $(HANDOFF_CHECK)/$(1).log"; \
	elif ! grep -q -E '^(PASS|FAIL)' $(HANDOFF_CHECK)/$(1).log; then \
	  echo "FAIL  $(2): the session gave no verdict, see $(HANDOFF_CHECK)/$(1).log"; \
	fi;
endef

handoff_top = CHECK_WHAT=top CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS='$(CHECK_LIBS_$(1))' \
	CHECK_TILE_LEF=$(handoff_path)/fxc_tile/fxc_tile.lef CHECK_TILE_LIB=$(handoff_path)/fxc_tile/fxc_tile_$(1).lib \
	CHECK_NETLIST=$(handoff_path)/fxc_top/fxc_top.v
handoff_tile = CHECK_WHAT=tile CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS='$(CHECK_LIBS_slow)' \
	CHECK_NETLIST=$(handoff_path)/fxc_tile/fxc_tile.v
handoff_block = CHECK_WHAT=block CHECK_LEFS='$(firstword $(CHECK_LEFS))' \
	CHECK_BLOCK_LEF=$(handoff_path)/fxc_top/fxc_top.lef CHECK_NETLIST=$(handoff_path)/fxc_top/fxc_top.v \
	CHECK_DEF=$(abspath $(HANDOFF_TOP_DEF)) CHECK_KEEP_OUT_DEF=$(abspath $(HANDOFF_KEEP_OUT_DEF))

# Mode SDC at the slow corner, all but the kit from the copy
# $(1) level, $(2) mode, $(3) project or sdc
handoff_mode = CHECK_WHAT=$(3) CHECK_LEVEL=$(1) CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS='$(CHECK_LIBS_slow)' \
	CHECK_TILE_LEF=$(handoff_copy_path)/fxc_tile/fxc_tile.lef CHECK_TILE_LIB=$(handoff_copy_path)/fxc_tile/fxc_tile_slow.lib \
	CHECK_NETLIST=$(handoff_copy_path)/$(1)/$(1).v CHECK_COPY=$(handoff_copy_path) CHECK_ROOT=$(CURDIR) \
	CHECK_PROJECT_SDC=constraints/$(1)_$(2).sdc CHECK_PROJECT_TABLE=$(abspath $(HANDOFF_CHECK))/$(1)_$(2)_project \
	CHECK_TABLE=$(abspath $(HANDOFF_CHECK))/$(1)_$(2)_$(3) \
	CHECK_SDC=$(if $(filter project,$(3)),constraints/$(1)_$(2).sdc,$(handoff_copy_path)/$(1)/$(1)_$(2).sdc)

# The project's SDC gives no verdict of its own: without its tables, the
# hand-off SDC's line fails.
# $(1) level, $(2) mode
define handoff_sdc_check
	( cd $(HANDOFF_CHECK) && $(call handoff_mode,$(1),$(2),project) $(HANDOFF_TIMER) -exit -no_init -no_splash \
	  -threads $(HANDOFF_THREADS) $(CURDIR)/scripts/check_handoff.tcl > $(1)_$(2)_project.log 2>&1 ); \
	$(call handoff_session,$(1)_$(2)_sdc,$(1) $(2),$(call handoff_mode,$(1),$(2),sdc))
endef

check-handoff:
	@test -n "$(PYTHON_EXE)" || { echo "FAIL  PYTHON_EXE, the Python with KLayout's module, is not set"; exit 1; }
	@test -n "$(HANDOFF_TIMER)" || { echo "FAIL  the timer (openroad) is not installed"; exit 1; }
	@rm -rf $(HANDOFF_CHECK)
	@mkdir -p $(HANDOFF_CHECK)
	@cp -al $(HANDOFF) $(HANDOFF_COPY) 2> /dev/null || cp -a $(HANDOFF) $(HANDOFF_COPY)
	@echo "Read-back of $(HANDOFF)"
	@{ \
	  $(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF) > $(HANDOFF_CHECK)/files.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(HANDOFF_CHECK)/files.log; \
	  [ $$status -eq 0 ] || grep -q '^FAIL' $(HANDOFF_CHECK)/files.log \
	    || echo "FAIL  hand-off files: the check stopped with exit $$status, see $(HANDOFF_CHECK)/files.log"; \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,top_$(corner),fxc_top $(corner),$(call handoff_top,$(corner)))) \
	  $(call handoff_session,tile,fxc_tile slow,$(handoff_tile)) \
	  $(foreach level,fxc_tile fxc_top,$(foreach mode,func shift,$(call handoff_sdc_check,$(level),$(mode)))) \
	  $(call handoff_session,block,fxc_top abstract,$(handoff_block)) \
	  true; \
	} > $(HANDOFF_CHECK)/report.txt
	@rm -rf $(HANDOFF_COPY)
	@cat $(HANDOFF_CHECK)/report.txt
	@passed=$$(grep -c '^PASS' $(HANDOFF_CHECK)/report.txt); failed=$$(grep -c '^FAIL' $(HANDOFF_CHECK)/report.txt); \
	echo "Read-back: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The read-back must refuse a copy of the hand-off whose tile GDS refers to
# a flop cell that it no longer defines. The copy's manifest lists the
# doctored file, so no other check has cause to fail.
HANDOFF_BAD = $(HANDOFF).bad

check-handoff-bad:
	@test -s $(HANDOFF)/manifest.tsv || { echo "FAIL  no hand-off in $(HANDOFF) to copy (make handoff)"; exit 1; }
	@rm -rf $(HANDOFF_BAD) $(HANDOFF_BAD).logs
	@cp -al $(HANDOFF) $(HANDOFF_BAD) 2> /dev/null || cp -a $(HANDOFF) $(HANDOFF_BAD)
	@$(PYTHON_EXE) tests/cases/gds_missing_cell.py $(HANDOFF)/fxc_tile/fxc_tile.gds $(HANDOFF_BAD)/fxc_tile/fxc_tile.gds \
		$(HANDOFF_BAD)/manifest.tsv
	@if $(MAKE) --no-print-directory check-handoff HANDOFF=$(HANDOFF_BAD) > $(HANDOFF_BAD).log 2>&1; then \
	  echo "The read-back passed a tile GDS with a missing cell."; exit 1; \
	fi
	@grep -E '^(FAIL|Read-back:)' $(HANDOFF_BAD).log
	@grep -q '^FAIL  fxc_tile  *GDS cells  *fxc_tile.gds: 1 unresolved cell references, such as' $(HANDOFF_BAD).log \
		|| { echo "The read-back failed, but not on the missing cell."; exit 1; }
	@test $$(grep -c '^FAIL' $(HANDOFF_BAD).log) -eq 1 || { echo "The read-back failed on more than the missing cell."; exit 1; }
	@echo "The read-back refused the tile GDS with a missing cell, as it should."

# The read-back must refuse a copy of the hand-off whose top SDC for
# functional mode sources a file that the folder does not hold, and that SDC
# alone.
HANDOFF_SDC_BAD = $(HANDOFF).bad_sdc
HANDOFF_SDC_BAD_LINE = ^FAIL  fxc_top func  *SDC  *fxc_top_func.sdc: .*refused source port_budgets.tcl: no such file

check-handoff-sdc-bad:
	@test -s $(HANDOFF)/manifest.tsv || { echo "FAIL  no hand-off in $(HANDOFF) to copy (make handoff)"; exit 1; }
	@rm -rf $(HANDOFF_SDC_BAD) $(HANDOFF_SDC_BAD).logs
	@cp -al $(HANDOFF) $(HANDOFF_SDC_BAD) 2> /dev/null || cp -a $(HANDOFF) $(HANDOFF_SDC_BAD)
	@python3 tests/cases/sdc_missing_source.py $(HANDOFF)/fxc_top/fxc_top_func.sdc $(HANDOFF_SDC_BAD)/fxc_top/fxc_top_func.sdc \
		$(HANDOFF_SDC_BAD)/manifest.tsv
	@if $(MAKE) --no-print-directory check-handoff HANDOFF=$(HANDOFF_SDC_BAD) > $(HANDOFF_SDC_BAD).log 2>&1; then \
	  echo "The read-back passed an SDC that sources a missing file."; exit 1; \
	fi
	@grep -E '^(FAIL|Read-back:)' $(HANDOFF_SDC_BAD).log
	@grep -q '$(HANDOFF_SDC_BAD_LINE)' $(HANDOFF_SDC_BAD).log \
		|| { echo "The read-back failed, but not on the missing file that the SDC sources."; exit 1; }
	@test $$(grep -c '^FAIL' $(HANDOFF_SDC_BAD).log) -eq 1 || { echo "The read-back failed on more than that SDC."; exit 1; }
	@echo "The read-back refused the SDC that sources a missing file, and only that one, as it should."

# The hand-off's own comparison must refuse a tile SDC for functional mode
# whose budgets count from the clock's edge at its pin instead of from the
# reference register, with the tables of the last make handoff.
HANDOFF_BUDGET_BAD = $(HANDOFF).bad_budget

check-handoff-budget-bad:
	@test -s $(HANDOFF_SDC_WORK)/fxc_tile_func/resolve_slacks.tsv \
		|| { echo "FAIL  no resolved budgets in $(HANDOFF_SDC_WORK) (make handoff)"; exit 1; }
	@rm -rf $(HANDOFF_BUDGET_BAD) $(HANDOFF_BUDGET_BAD).logs
	@cp -al $(HANDOFF) $(HANDOFF_BUDGET_BAD) 2> /dev/null || cp -a $(HANDOFF) $(HANDOFF_BUDGET_BAD)
	@mkdir -p $(HANDOFF_BUDGET_BAD).logs/sdc/fxc_tile_func
	@cp $(HANDOFF_SDC_WORK)/fxc_tile_func/resolve_* $(HANDOFF_BUDGET_BAD).logs/sdc/fxc_tile_func/
	@rm -f $(HANDOFF_BUDGET_BAD)/fxc_tile/fxc_tile_func.sdc
	@sed -f tests/cases/sdc_budget_at_clock_pin.sed $(HANDOFF)/fxc_tile/fxc_tile_func.sdc > $(HANDOFF_BUDGET_BAD)/fxc_tile/fxc_tile_func.sdc
	@! cmp -s $(HANDOFF)/fxc_tile/fxc_tile_func.sdc $(HANDOFF_BUDGET_BAD)/fxc_tile/fxc_tile_func.sdc \
		|| { echo "The doctored copy of fxc_tile_func.sdc is unchanged."; exit 1; }
	@if $(call handoff_sdc_session,fxc_tile,func,verify,$(HANDOFF_BUDGET_BAD)); then \
	  echo "The comparison passed budgets that count from the clock pin."; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_BUDGET_BAD).logs/sdc/fxc_tile_func/verify.log \
		|| { tail -5 $(HANDOFF_BUDGET_BAD).logs/sdc/fxc_tile_func/verify.log; echo "The comparison stopped without a verdict."; exit 1; }
	@grep -q '^FAIL  fxc_tile func  *SDC  *fxc_tile_func.sdc against .*constraints differ, [1-9][0-9]* lines of the slacks differ' \
		$(HANDOFF_BUDGET_BAD).logs/sdc/fxc_tile_func/verify.log \
		|| { echo "The comparison failed, but not on both the constraints and the slacks."; exit 1; }
	@echo "The comparison refused the budgets that count from the clock pin, as it should."

# Pin table of the integration notes, from the block's abstract
HANDOFF_PINS_LEF ?= $(HANDOFF)/fxc_top/fxc_top.lef

doc-pins:
	@test -s $(HANDOFF_PINS_LEF) || { echo "FAIL  no abstract at $(HANDOFF_PINS_LEF) (make handoff)"; exit 1; }
	python3 scripts/lef_pins.py $(HANDOFF_PINS_LEF) --name 'fxc_top/fxc_top.lef of the hand-off' --output doc/pins.rst
