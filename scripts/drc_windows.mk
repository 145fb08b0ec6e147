# Windows of the tile and the top that sign-off's sampled DRC has run on

BUILD ?= build
DRC_WINDOWS_PYTHON ?= $(PYTHON_EXE)
DRC_WINDOWS_JOBS := 4
DRC_WINDOWS_OUT ?= $(BUILD)/checks/drc_windows

# Runs
# Sign-off's own out folder of each level, then any runs with other seeds,
# which go beside it as fxc_tile_seedN. NAME=FOLDER names a run in the report.
DRC_WINDOWS_TILE_DEF ?= $(BUILD)/fxc_tile/final/fxc_tile.def
DRC_WINDOWS_TILE_RUNS ?= $(BUILD)/signoff/fxc_tile $(sort $(wildcard $(BUILD)/signoff/fxc_tile_seed*))
DRC_WINDOWS_TOP_DEF ?= $(BUILD)/fxc_top/final/fxc_top.def
DRC_WINDOWS_TOP_RUNS ?= $(wildcard $(BUILD)/signoff/fxc_top) \
	$(shell ls -d $(BUILD)/signoff/fxc_top_seed* 2>/dev/null | sort -V)

# The tile's runs must together cover its die. The top's are reported as
# they stand.
DRC_WINDOWS_TILE_FULL ?= --full
DRC_WINDOWS_TOP_FULL ?=

.PHONY: drc-windows drc-windows-tile drc-windows-top check-drc-windows-bad check-drc-windows-empty \
	check-drc-windows-two-clips

drc_windows_need_python = test -x "$(DRC_WINDOWS_PYTHON)" || { echo "FAIL  no Python with klayout's module (PYTHON_EXE)"; exit 1; }

# $(1) DEF, $(2) runs, $(3) options, $(4) report
# Runs go after --, since --lef takes a list
drc_windows = $(DRC_WINDOWS_PYTHON) -B scripts/drc_windows.py --jobs $(DRC_WINDOWS_JOBS) --def $(1) $(3) -- $(2) > $(4) 2>&1

# Prints the report's summary and fails on a non-zero exit or a report
# without a verdict. Follows the command whose exit it judges.
# $(1) report
drc_windows_verdict = status=$$?; \
	grep -E '^(PASS|FAIL|union|never drawn)' $(1) || { echo "FAIL  no verdict, see $(1)"; tail -5 $(1); status=1; }; \
	exit $$status

drc-windows:
	@status=0; \
	for target in drc-windows-tile drc-windows-top check-drc-windows-bad; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

drc-windows-tile:
	@$(drc_windows_need_python)
	@mkdir -p $(DRC_WINDOWS_OUT)
	@echo "DRC windows of fxc_tile in $(DRC_WINDOWS_TILE_RUNS)"
	@$(call drc_windows,$(DRC_WINDOWS_TILE_DEF),$(DRC_WINDOWS_TILE_RUNS),$(DRC_WINDOWS_TILE_FULL),$(DRC_WINDOWS_OUT)/fxc_tile.txt); \
	$(call drc_windows_verdict,$(DRC_WINDOWS_OUT)/fxc_tile.txt)

drc-windows-top:
	@$(drc_windows_need_python)
	@mkdir -p $(DRC_WINDOWS_OUT)
	@echo "DRC windows of fxc_top in $(DRC_WINDOWS_TOP_RUNS)"
	@$(call drc_windows,$(DRC_WINDOWS_TOP_DEF),$(DRC_WINDOWS_TOP_RUNS),$(DRC_WINDOWS_TOP_FULL),$(DRC_WINDOWS_OUT)/fxc_top.txt); \
	$(call drc_windows_verdict,$(DRC_WINDOWS_OUT)/fxc_top.txt)

# Bad inputs
# Both use the tile's first run and pass only when the count refuses them.
DRC_WINDOWS_BAD := $(DRC_WINDOWS_OUT)/bad
DRC_WINDOWS_BAD_RUN ?= $(firstword $(DRC_WINDOWS_TILE_RUNS))

check-drc-windows-bad:
	@status=0; \
	for target in check-drc-windows-empty check-drc-windows-two-clips; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# An out folder without a single window clip
check-drc-windows-empty:
	@$(drc_windows_need_python)
	@rm -rf $(DRC_WINDOWS_BAD)/empty
	@mkdir -p $(DRC_WINDOWS_BAD)/empty/drc
	@if $(call drc_windows,$(DRC_WINDOWS_TILE_DEF),$(DRC_WINDOWS_BAD)/empty,,$(DRC_WINDOWS_BAD)/empty.txt); then \
	  echo "The DRC window count passed an out folder without clips."; exit 1; \
	fi
	@grep '^FAIL' $(DRC_WINDOWS_BAD)/empty.txt
	@grep -q '^FAIL  .*: no window\*\.gds in ' $(DRC_WINDOWS_BAD)/empty.txt \
		|| { echo "The DRC window count failed, but not on the missing clips."; exit 1; }
	@echo "The DRC window count refused an out folder without clips, as it should."

# A copy of a run whose window0 clip holds the shapes of two windows
check-drc-windows-two-clips:
	@$(drc_windows_need_python)
	@$(DRC_WINDOWS_PYTHON) -B tests/cases/drc_windows_two_clips.py --run $(DRC_WINDOWS_BAD_RUN) \
		--out $(DRC_WINDOWS_BAD)/two_clips
	@if $(call drc_windows,$(DRC_WINDOWS_TILE_DEF),$(DRC_WINDOWS_BAD)/two_clips,,$(DRC_WINDOWS_BAD)/two_clips.txt); then \
	  echo "The DRC window count passed a clip that holds two windows."; exit 1; \
	fi
	@grep '^FAIL' $(DRC_WINDOWS_BAD)/two_clips.txt
	@test "$$(grep -c '^FAIL  .*: window[0-9]*\.gds: ' $(DRC_WINDOWS_BAD)/two_clips.txt)" = 1 \
		&& grep -q '^FAIL  .*: window0\.gds: ' $(DRC_WINDOWS_BAD)/two_clips.txt \
		|| { echo "The DRC window count failed, but not on the doctored clip alone."; exit 1; }
	@echo "The DRC window count refused the clip that holds two windows, as it should."
