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
HANDOFF_TILE_FINAL := $(BUILD)/fxc_tile/final
HANDOFF_TILE_VIEWS := $(BUILD)/fxc_tile/views
HANDOFF_TOP_FINAL := $(BUILD)/fxc_top/final
HANDOFF_INPUTS := $(HANDOFF_TILE_FINAL)/fxc_tile.gds $(HANDOFF_TILE_FINAL)/fxc_tile.v $(HANDOFF_TILE_FINAL)/fxc_tile.spef \
	$(HANDOFF_TILE_VIEWS)/fxc_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/fxc_tile_$(corner).lib) \
	$(foreach name,gds v spef odb def,$(HANDOFF_TOP_FINAL)/fxc_top.$(name)) \
	$(foreach level,fxc_tile fxc_top,$(foreach mode,func shift,constraints/$(level)_$(mode).sdc))

.PHONY: handoff check-handoff check-handoff-bad doc-pins

# Copies
# $(1) source, $(2) file in the hand-off folder, $(3) view
handoff_copy = cp $(1) $(HANDOFF)/$(2) && printf '%s\t%s\t%s\n' "$(2)" "$(3)" "$(1)" >> $(HANDOFF_LOGS)/sources.tsv

# Each mode's SDC goes out with the project's own sourced files written into
# it, so that it reads from any folder. It still sources the sign-off
# command's port budget procedures by their absolute path.
# $(1) level, $(2) mode
handoff_sdc = awk '/^[[:space:]]*source constraints\//{ file = $$2; while ((getline line < file) > 0) print line; close(file); next } { print }' \
	constraints/$(1)_$(2).sdc > $(HANDOFF)/$(1)/$(1)_$(2).sdc \
	&& printf '%s\t%s\t%s\n' '$(1)/$(1)_$(2).sdc' 'SDC, $(2) mode, sourced project files inlined' 'constraints/$(1)_$(2).sdc' \
	>> $(HANDOFF_LOGS)/sources.tsv

# Sign-off's extraction at each corner where it is complete, else the flow's
# own, which sign-off then did not read.
# $(1) level
define handoff_spef
	@parasitics=$(HANDOFF_SIGNOFF)/$(1)/parasitics; \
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
	@$(call handoff_sdc,fxc_tile,func)
	@$(call handoff_sdc,fxc_tile,shift)

	@$(call handoff_copy,$(HANDOFF_TOP_FINAL)/fxc_top.gds,fxc_top/fxc_top.gds,GDS with the tiles merged)
	@$(call handoff_copy,$(HANDOFF_TOP_FINAL)/fxc_top.v,fxc_top/fxc_top.v,final netlist)
	$(call handoff_spef,fxc_top)
	@$(call handoff_sdc,fxc_top,func)
	@$(call handoff_sdc,fxc_top,shift)

	@echo "Abstract of fxc_top from $(HANDOFF_TOP_FINAL)/fxc_top.odb"
	@cd $(HANDOFF_LOGS) && HANDOFF_ODB=$(abspath $(HANDOFF_TOP_FINAL)/fxc_top.odb) HANDOFF_LEF=$(abspath $(HANDOFF)/fxc_top/fxc_top.lef) \
		$(PNR_EXE) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(CURDIR)/flow/scripts/handoff_block_lef.tcl \
		> block_lef.log 2>&1 || { tail -5 block_lef.log; echo "FAIL  the block's abstract was not written"; exit 1; }
	@sed -n '/^Abstract of/,$$p' $(HANDOFF_LOGS)/block_lef.log
	@printf '%s\t%s\t%s\n' fxc_top/fxc_top.lef 'abstract LEF with the keep-out and the M8 and M9 supply straps' \
		$(HANDOFF_TOP_FINAL)/fxc_top.odb >> $(HANDOFF_LOGS)/sources.tsv
	@printf 'SDC\tthe mode files source /opt/signoff/sdc.tcl, which sets the port budgets against the mean clock arrival\n' \
		>> $(HANDOFF_LOGS)/notes.tsv

	@HANDOFF=$(HANDOFF) HANDOFF_SOURCES=$(HANDOFF_LOGS)/sources.tsv HANDOFF_NOTES=$(HANDOFF_LOGS)/notes.tsv \
		HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_UNSIGNED=$(HANDOFF_UNSIGNED) tclsh flow/scripts/handoff_manifest.tcl
	@$(MAKE) --no-print-directory check-handoff

# Read-back
# Every view is read once more: the files and the GDS by KLayout, the views
# and each mode's SDC in the timer, the block's abstract against the final
# layout. A session that stops without a verdict fails.
HANDOFF_TOP_DEF ?= $(HANDOFF_TOP_FINAL)/fxc_top.def
HANDOFF_KEEP_OUT_DEF ?= $(TOP_ECO_RESULTS)/6_final.odb.def
handoff_path = $(abspath $(HANDOFF))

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
	CHECK_NETLIST=$(handoff_path)/fxc_top/fxc_top.v CHECK_SDC=$(handoff_path)/fxc_top/fxc_top_$(2).sdc
handoff_tile = CHECK_WHAT=tile CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS='$(CHECK_LIBS_slow)' \
	CHECK_NETLIST=$(handoff_path)/fxc_tile/fxc_tile.v CHECK_SDC=$(handoff_path)/fxc_tile/fxc_tile_$(1).sdc
handoff_block = CHECK_WHAT=block CHECK_LEFS='$(firstword $(CHECK_LEFS))' \
	CHECK_BLOCK_LEF=$(handoff_path)/fxc_top/fxc_top.lef CHECK_NETLIST=$(handoff_path)/fxc_top/fxc_top.v \
	CHECK_DEF=$(abspath $(HANDOFF_TOP_DEF)) CHECK_KEEP_OUT_DEF=$(abspath $(HANDOFF_KEEP_OUT_DEF))

check-handoff:
	@test -n "$(PYTHON_EXE)" || { echo "FAIL  PYTHON_EXE, the Python with KLayout's module, is not set"; exit 1; }
	@test -n "$(HANDOFF_TIMER)" || { echo "FAIL  the timer (openroad) is not installed"; exit 1; }
	@rm -rf $(HANDOFF_CHECK)
	@mkdir -p $(HANDOFF_CHECK)
	@echo "Read-back of $(HANDOFF)"
	@{ \
	  $(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF) > $(HANDOFF_CHECK)/files.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(HANDOFF_CHECK)/files.log; \
	  [ $$status -eq 0 ] || grep -q '^FAIL' $(HANDOFF_CHECK)/files.log \
	    || echo "FAIL  hand-off files: the check stopped with exit $$status, see $(HANDOFF_CHECK)/files.log"; \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,top_$(corner),fxc_top $(corner) func,$(call handoff_top,$(corner),func))) \
	  $(call handoff_session,top_slow_shift,fxc_top slow shift,$(call handoff_top,slow,shift)) \
	  $(call handoff_session,tile_func,fxc_tile func,$(call handoff_tile,func)) \
	  $(call handoff_session,tile_shift,fxc_tile shift,$(call handoff_tile,shift)) \
	  $(call handoff_session,block,fxc_top abstract,$(handoff_block)) \
	  true; \
	} > $(HANDOFF_CHECK)/report.txt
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

# Pin table of the integration notes, from the block's abstract
HANDOFF_PINS_LEF ?= $(HANDOFF)/fxc_top/fxc_top.lef

doc-pins:
	@test -s $(HANDOFF_PINS_LEF) || { echo "FAIL  no abstract at $(HANDOFF_PINS_LEF) (make handoff)"; exit 1; }
	python3 scripts/lef_pins.py $(HANDOFF_PINS_LEF) --name 'fxc_top/fxc_top.lef of the hand-off' --output doc/pins.rst
