# Release 1.1 ECO: STEP exponents below 3 are refused
#
# Release 1.0's sources stay as they are. The patches in eco/ are applied to
# copies under build/, and the ECO's synthesis, bench and sign-off read the
# copies. ECO_RTL_PATCH changes the parser; ECO_BENCH_PATCH changes the
# model, the testbench and the bench list of the design description.

ECO_BUILD := $(BUILD)/fxc_top_eco
ECO_RTL_PATCH := eco/step_range_rtl.patch
ECO_BENCH_PATCH := eco/step_range_bench.patch
ECO_PATCHES := $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH)

# Files that the patches may touch, copied before patching
ECO_COPIED := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv)) designs/fxc_top.json

.PHONY: eco-source eco-bench-1.0

# Patched copy
# $(1) folder, $(2) patches. The copy is written to a new folder and moved
# over the old one only when some file differs, so that a stage reading it
# is redone when the content changes and not otherwise. The design
# description's paths are rewritten to point into the copy.
define eco_patched_copy
	@rm -rf $(1).new
	@mkdir -p $(1).new
	@tar cf - $(ECO_COPIED) | tar xf - -C $(1).new
	@for patch in $(2); do \
	  patch -d $(1).new -p1 --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(1).new/designs/fxc_top.json $(1)
	@if [ -d $(1) ] && diff -r -q $(1) $(1).new > /dev/null; then rm -rf $(1).new; \
	  else rm -rf $(1) && mv $(1).new $(1) && echo "patched copy written to $(1)"; fi
endef

eco-source:
	$(call eco_patched_copy,$(ECO_BUILD)/source,$(ECO_PATCHES))

# Release 1.0's RTL with the ECO's bench, which must fail there
eco-bench-1.0:
	$(call eco_patched_copy,$(ECO_BUILD)/bench_1_0,$(ECO_BENCH_PATCH))

# Own checks of the ECO top
# The checks that the 1.0 top passes run again on the ECO top's final files
# and its sign-off extraction, and the four-state reset on the patched RTL.
ECO_CHECKS := $(BUILD)/checks_eco
ECO_CHECK_TARGETS := check-flat-timing check-flat-clock report-flat-table check-scan-shift-top check-x-reset \
	check-slvt-final check-keepout-def check-keepout-gds report-worst-paths-fxc_top-func report-worst-paths-fxc_top-shift
ECO_CHECK_VARS = CHECKS=$(ECO_CHECKS) CHECK_TOP_FINAL=$(abspath $(BUILD))/fxc_top_eco/final CHECK_TOP_SIGNOFF=fxc_top_eco \
	TOP_RTL='$(call design_files,$(ECO_DESIGN))' LAYOUT_CHECKS=$(ECO_CHECKS)/layout \
	LAYOUT_TOP_DEF=$(BUILD)/fxc_top_eco/final/fxc_top.def LAYOUT_TOP_GDS=$(BUILD)/fxc_top_eco/final/fxc_top.gds

.PHONY: check-eco-top

check-eco-top:
	@test -f $(ECO_DESIGN) || { echo "FAIL  no patched copy: make eco-source writes $(ECO_DESIGN)"; exit 1; }
	@status=0; \
	for target in $(ECO_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target $(ECO_CHECK_VARS) || status=1; \
	done; \
	exit $$status

# Release 1.0 rebuilt
# The tile, the 1.0 top and its hand-off abstract, as make signoff builds
# them again, are held to the hashes of the release 1.0 build.
ECO_RELEASE_TABLE := eco/release_1_0.tsv
ECO_RELEASE_BAD := $(BUILD)/checks/release_1_0_bad

ECO_RELEASE_ABSTRACT := $(BUILD)/handoff_1_0

.PHONY: check-release-1.0 check-release-1.0-bad abstract-1.0

# The 1.0 top's abstract, written as the hand-off writes it
abstract-1.0:
	@test -s $(BUILD)/fxc_top/final/fxc_top.odb || { echo "FAIL  no routed 1.0 top: make top-eco writes it"; exit 1; }
	@rm -rf $(ECO_RELEASE_ABSTRACT)
	@mkdir -p $(ECO_RELEASE_ABSTRACT)/fxc_top
	@cd $(ECO_RELEASE_ABSTRACT) && HANDOFF_ODB=$(abspath $(BUILD)/fxc_top/final/fxc_top.odb) \
		HANDOFF_LEF=$(abspath $(ECO_RELEASE_ABSTRACT)/fxc_top/fxc_top.lef) \
		$(PNR_EXE) -exit -no_init -no_splash -threads 4 $(CURDIR)/flow/scripts/handoff_block_lef.tcl \
		> block_lef.log 2>&1 || { tail -5 block_lef.log; echo "FAIL  the 1.0 top's abstract was not written"; exit 1; }
	@echo "Abstract of the 1.0 top in $(ECO_RELEASE_ABSTRACT)/fxc_top/fxc_top.lef"

check-release-1.0:
	@python3 scripts/release_files.py --check $(ECO_RELEASE_TABLE) $(BUILD)

# A top GDS with new time stamps must pass, and one with a coordinate moved
# by one database unit must fail.
check-release-1.0-bad:
	@rm -rf $(ECO_RELEASE_BAD)
	@mkdir -p $(ECO_RELEASE_BAD)/stamps/fxc_top/final $(ECO_RELEASE_BAD)/moved/fxc_top/final
	@grep -P '^fxc_top/final/fxc_top.gds\t' $(ECO_RELEASE_TABLE) > $(ECO_RELEASE_BAD)/table.tsv
	@python3 tests/cases/gds_rewrite.py --stamps $(BUILD)/fxc_top/final/fxc_top.gds $(ECO_RELEASE_BAD)/stamps/fxc_top/final/fxc_top.gds
	@python3 tests/cases/gds_rewrite.py --move $(BUILD)/fxc_top/final/fxc_top.gds $(ECO_RELEASE_BAD)/moved/fxc_top/final/fxc_top.gds
	@python3 scripts/release_files.py --check $(ECO_RELEASE_BAD)/table.tsv $(ECO_RELEASE_BAD)/stamps \
		|| { echo "The release check refused a GDS whose time stamps alone changed."; exit 1; }
	@if python3 scripts/release_files.py --check $(ECO_RELEASE_BAD)/table.tsv $(ECO_RELEASE_BAD)/moved; then \
	  echo "The release check passed a GDS with a coordinate moved."; exit 1; \
	fi
	@echo "The release check refused the GDS with a coordinate moved, as it should."

# ECO bench
# check-eco-bench runs every bench entry of the patched copy's design
# description, as sign-off does. check-eco-bench-1.0 runs step_range on
# release 1.0's RTL and passes only when the run fails on a taken step.
ECO_SIM := $(ECO_BUILD)/sim
ECO_STEP_TAKEN := step exponent [0-9]* taken by

.PHONY: check-eco-bench check-eco-bench-1.0

# Names of the bench entries in design description $(1). sim_run_tests gives
# each one as +test=NAME, so an entry of any other form is an error.
eco_bench_entries = python3 -c 'import json, sys; entries = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  names = [entry[len("+test="):] for entry in entries if entry.startswith("+test=") and " " not in entry]; \
  sys.exit(f"bench entries not of the form +test=NAME: {entries}") if not entries or len(names) < len(entries) else print(" ".join(names))' $(1)

# Simulator build of patched copy $(1) in folder $(2), from the files that
# its design description names. An unchanged copy is not compiled again.
define eco_sim_build
	@test -f $(SIM_CELLS) || { echo "cell models not found: $(SIM_CELLS)"; exit 1; }
	@mkdir -p $(2)
	@files=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' $(1)/designs/fxc_top.json) || exit 1; \
	TMPDIR=/tmp $(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top $(SIM_TOP) -Mdir $(2)/verilator -o $(SIM_TOP) $$files $(SIM_CELLS) > $(2)/verilator.log 2>&1 \
	  || { tail -20 $(2)/verilator.log; echo "FAIL  the bench of $(1) does not build"; exit 1; }
endef

check-eco-bench: SIM_TESTS = $(shell $(call eco_bench_entries,$(ECO_BUILD)/source/designs/fxc_top.json))
check-eco-bench: eco-source
	@$(call eco_bench_entries,$(ECO_BUILD)/source/designs/fxc_top.json) > /dev/null
	$(call eco_sim_build,$(ECO_BUILD)/source,$(ECO_SIM)/source)
	$(call sim_run_tests,$(ECO_SIM)/source/verilator/$(SIM_TOP),$(ECO_SIM)/source/logs)

check-eco-bench-1.0: eco-bench-1.0
	$(call eco_sim_build,$(ECO_BUILD)/bench_1_0,$(ECO_SIM)/bench_1_0)
	@log=$(ECO_SIM)/bench_1_0/logs/step_range.log; mkdir -p $(ECO_SIM)/bench_1_0/logs; \
	$(ECO_SIM)/bench_1_0/verilator/$(SIM_TOP) +test=step_range +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "FAIL  step_range                           passed on release 1.0, which takes exponents 0 to 2"; exit 1; \
	elif ! grep -q '$(ECO_STEP_TAKEN)' $$log; then \
	  echo "FAIL  step_range                           failed on release 1.0 without naming a taken step  $$log"; exit 1; \
	fi; \
	echo "PASS  step_range                           fails on release 1.0: $$(grep -m1 '$(ECO_STEP_TAKEN)' $$log)"
