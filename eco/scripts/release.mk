# Release 1.1 rebuilt, and release 1.2's abstracts held to release 1.1's
#
# Release 1.1 is the tile, release 1.0's top and the ECO top, whose abstract
# is the block's hand-off LEF. Names of the layout flows and the ECO are read
# in recipes only, so this include may come before or after them.

RELEASE_1_1_TABLE := eco/release_1_1.tsv
RELEASE_1_1_ABSTRACT = $(BUILD)/handoff_1_1
RELEASE_1_1_ECO_ODB = $(BUILD)/fxc_top_eco/final/fxc_top.odb
RELEASE_1_1_BAD = $(BUILD)/checks/release_1_1_bad

.PHONY: release-1.1 abstract-1.1 check-release-1.1 check-release-1.1-bad check-abstract check-abstract-bad

# Whole rebuild
# The layout flows write under the checkout's own build/ whatever BUILD
# says, so the rebuild stops at once when BUILD is elsewhere. Otherwise the
# check would read files that this run did not write. Each step is a make
# call of its own, so that the order also holds under -j.
release-1.1:
	@test -n "$(TILE_BUILD)" -a -n "$(TOP_BUILD)" -a -n "$(ECO_LAYOUT_BUILD)" \
		|| { echo "FAIL  the layout flow includes are not read"; exit 1; }
	@for pair in $(BUILD)/fxc_tile:$(TILE_BUILD) $(BUILD)/fxc_top:$(TOP_BUILD) $(BUILD)/fxc_top_eco:$(ECO_LAYOUT_BUILD); do \
	  if [ "$$(readlink -m $${pair%%:*})" != "$$(readlink -m $${pair#*:})" ]; then \
	    echo "FAIL  the layout writes $${pair#*:}, but BUILD=$(BUILD) points elsewhere"; exit 1; \
	  fi; \
	done
	@$(MAKE) --no-print-directory tile-views
	@$(MAKE) --no-print-directory top-eco
	@$(MAKE) --no-print-directory synth-eco
	@$(MAKE) --no-print-directory eco-layout
	@$(MAKE) --no-print-directory abstract-1.1
	@$(MAKE) --no-print-directory check-release-1.1

# The ECO top's abstract, written as the hand-off writes it
abstract-1.1:
	@test -s $(RELEASE_1_1_ECO_ODB) || { echo "FAIL  no routed ECO top: make synth-eco eco-layout writes it"; exit 1; }
	@test -n "$(PNR_EXE)" || { echo "FAIL  the router is not installed, and it writes the abstract"; exit 1; }
	@rm -rf $(RELEASE_1_1_ABSTRACT)
	@mkdir -p $(RELEASE_1_1_ABSTRACT)/fxc_top
	@cd $(RELEASE_1_1_ABSTRACT) && HANDOFF_ODB=$(abspath $(RELEASE_1_1_ECO_ODB)) \
		HANDOFF_LEF=$(abspath $(RELEASE_1_1_ABSTRACT)/fxc_top/fxc_top.lef) \
		$(PNR_EXE) -exit -no_init -no_splash -threads 4 $(CURDIR)/flow/scripts/handoff_block_lef.tcl \
		> block_lef.log 2>&1 || { tail -5 block_lef.log; echo "FAIL  the ECO top's abstract was not written"; exit 1; }
	@echo "Abstract of the ECO top in $(RELEASE_1_1_ABSTRACT)/fxc_top/fxc_top.lef"

check-release-1.1:
	@python3 scripts/release_files.py --check $(RELEASE_1_1_TABLE) $(BUILD)

# An unchanged copy of the ECO top's netlist and DEF must pass, and a copy
# whose DEF has one byte changed must fail on the DEF alone.
check-release-1.1-bad:
	@rm -rf $(RELEASE_1_1_BAD)
	@mkdir -p $(RELEASE_1_1_BAD)/same/fxc_top_eco/final $(RELEASE_1_1_BAD)/changed/fxc_top_eco/final
	@grep -P '^fxc_top_eco/final/fxc_top\.(v|def)\t' $(RELEASE_1_1_TABLE) > $(RELEASE_1_1_BAD)/table.tsv
	@test $$(wc -l < $(RELEASE_1_1_BAD)/table.tsv) -eq 2 || { echo "FAIL  $(RELEASE_1_1_TABLE) lacks the ECO top's netlist or DEF"; exit 1; }
	@cp $(BUILD)/fxc_top_eco/final/fxc_top.v $(BUILD)/fxc_top_eco/final/fxc_top.def $(RELEASE_1_1_BAD)/same/fxc_top_eco/final
	@cp $(BUILD)/fxc_top_eco/final/fxc_top.v $(RELEASE_1_1_BAD)/changed/fxc_top_eco/final
	@python3 tests/cases/byte_change.py $(BUILD)/fxc_top_eco/final/fxc_top.def $(RELEASE_1_1_BAD)/changed/fxc_top_eco/final/fxc_top.def
	@python3 scripts/release_files.py --check $(RELEASE_1_1_BAD)/table.tsv $(RELEASE_1_1_BAD)/same \
		|| { echo "The release check refused an unchanged copy."; exit 1; }
	@if python3 scripts/release_files.py --check $(RELEASE_1_1_BAD)/table.tsv $(RELEASE_1_1_BAD)/changed \
	    > $(RELEASE_1_1_BAD)/changed.log; then \
	  cat $(RELEASE_1_1_BAD)/changed.log; echo "The release check passed a DEF with one byte changed."; exit 1; \
	fi
	@cat $(RELEASE_1_1_BAD)/changed.log
	@grep -q '^FAIL  fxc_top_eco/final/fxc_top.def ' $(RELEASE_1_1_BAD)/changed.log \
		&& test $$(grep -c '^FAIL' $(RELEASE_1_1_BAD)/changed.log) -eq 1 \
		|| { echo "The release check failed, but not on the changed DEF alone."; exit 1; }
	@echo "The release check refused the DEF with one byte changed, as it should."

# Pin compatibility
# Release 1.2's tile and block abstracts against release 1.1's: outline,
# pins with their shapes, and obstructions.
ABSTRACT_TILE_1_1 ?= $(BUILD)/fxc_tile/views/fxc_tile.lef
ABSTRACT_TILE_1_2 ?= $(BUILD)/fxc_tile_lp/views/fxc_tile.lef
ABSTRACT_TOP_1_1 ?= $(BUILD)/handoff_1_1/fxc_top/fxc_top.lef
ABSTRACT_TOP_1_2 ?= $(BUILD)/handoff/fxc_top/fxc_top.lef
ABSTRACT_BAD = $(BUILD)/checks/abstract_bad

check-abstract:
	@status=0; \
	python3 scripts/compare_abstract.py --macro fxc_tile $(ABSTRACT_TILE_1_1) $(ABSTRACT_TILE_1_2) || status=1; \
	python3 scripts/compare_abstract.py --macro fxc_top $(ABSTRACT_TOP_1_1) $(ABSTRACT_TOP_1_2) || status=1; \
	exit $$status

# One case of the comparison's own test
# $(1) case, $(2) pass or fail, $(3) macro, $(4) reference, $(5) candidate,
# $(6) a pattern that the output must match
define abstract_case
	@python3 scripts/compare_abstract.py --macro $(3) $(4) $(5) > $(ABSTRACT_BAD)/$(1).log; status=$$?; \
	sed 's/^/  /' $(ABSTRACT_BAD)/$(1).log; \
	if [ $(2) = pass ] && [ $$status -ne 0 ]; then echo "The comparison refused $(1)."; exit 1; fi; \
	if [ $(2) = fail ] && [ $$status -eq 0 ]; then echo "The comparison passed $(1)."; exit 1; fi; \
	grep -q -E -- '$(6)' $(ABSTRACT_BAD)/$(1).log || { echo "The comparison of $(1) does not match: $(6)"; exit 1; }
endef

# Copies of release 1.1's abstracts: unchanged and written another way must
# pass; a pin shape moved by one database unit, a renamed pin, a statement
# the reader does not know, a missing macro and a missing file must fail.
check-abstract-bad:
	@test -s $(ABSTRACT_TILE_1_1) || { echo "FAIL  no tile abstract at $(ABSTRACT_TILE_1_1)"; exit 1; }
	@test -s $(ABSTRACT_TOP_1_1) || { echo "FAIL  no block abstract at $(ABSTRACT_TOP_1_1): make abstract-1.1 writes it"; exit 1; }
	@rm -rf $(ABSTRACT_BAD)
	@mkdir -p $(ABSTRACT_BAD)
	@cp $(ABSTRACT_TILE_1_1) $(ABSTRACT_BAD)/tile_same.lef
	@cp $(ABSTRACT_TOP_1_1) $(ABSTRACT_BAD)/top_same.lef
	@python3 tests/cases/lef_edit.py --reformat $(ABSTRACT_TILE_1_1) $(ABSTRACT_BAD)/tile_reformatted.lef
	@python3 tests/cases/lef_edit.py --move clk $(ABSTRACT_TILE_1_1) $(ABSTRACT_BAD)/tile_moved.lef
	@python3 tests/cases/lef_edit.py --rename cfg_freeze cfg_hold $(ABSTRACT_TILE_1_1) $(ABSTRACT_BAD)/tile_renamed.lef
	@python3 tests/cases/lef_edit.py --unknown clk $(ABSTRACT_TILE_1_1) $(ABSTRACT_BAD)/tile_unknown.lef
	@python3 tests/cases/lef_edit.py --move rst_n $(ABSTRACT_TOP_1_1) $(ABSTRACT_BAD)/top_moved.lef
	$(call abstract_case,tile_same,pass,fxc_tile,$(ABSTRACT_TILE_1_1),$(ABSTRACT_BAD)/tile_same.lef,byte for byte)
	$(call abstract_case,tile_reformatted,pass,fxc_tile,$(ABSTRACT_TILE_1_1),$(ABSTRACT_BAD)/tile_reformatted.lef,in outline)
	$(call abstract_case,tile_moved,fail,fxc_tile,$(ABSTRACT_TILE_1_1),$(ABSTRACT_BAD)/tile_moved.lef,pin clk: M5 RECT [0-9. ]+ in the candidate only)
	$(call abstract_case,tile_renamed,fail,fxc_tile,$(ABSTRACT_TILE_1_1),$(ABSTRACT_BAD)/tile_renamed.lef,pin cfg_freeze: in the reference only)
	$(call abstract_case,tile_unknown,fail,fxc_tile,$(ABSTRACT_TILE_1_1),$(ABSTRACT_BAD)/tile_unknown.lef,unparsed line in pin clk)
	$(call abstract_case,tile_missing_macro,fail,fxc_tile,$(ABSTRACT_TILE_1_1),$(ABSTRACT_BAD)/top_same.lef,holds no macro fxc_tile)
	$(call abstract_case,tile_missing_file,fail,fxc_tile,$(ABSTRACT_TILE_1_1),$(ABSTRACT_BAD)/absent.lef,No such file)
	$(call abstract_case,top_same,pass,fxc_top,$(ABSTRACT_TOP_1_1),$(ABSTRACT_BAD)/top_same.lef,byte for byte)
	$(call abstract_case,top_moved,fail,fxc_top,$(ABSTRACT_TOP_1_1),$(ABSTRACT_BAD)/top_moved.lef,pin rst_n: M5 RECT [0-9. ]+ in the candidate only)
	@echo "The comparison passed the unchanged and rewritten copies and refused the six bad cases, as it should."
