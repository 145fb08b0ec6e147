# Checks across the hierarchy (flat timing, flat clock, scan shift, four-state reset), the synchronizer jitter run, and timing reports

include tools/checks.mk

CHECKS ?= $(BUILD)/checks
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_CORNERS := slow typical fast
CHECK_SDC := constraints/fxc_top_func.sdc

CHECK_FLAT_LIMIT_PS ?= 25
CHECK_BLOCK_INSERTION_PS ?= 600
CHECK_BLOCK_SKEW_PS ?= 100
CHECK_TOP_SKEW_PS ?= 35
CHECK_TILE_HOP_PS ?= 35

.PHONY: check-hierarchy check-flat-timing check-flat-timing-untied check-flat-timing-untied-bad check-flat-timing-bad check-flat-joint-bad check-flat-clock check-tile-hop-bad \
	check-top-skew-bad check-scan-shift check-scan-shift-tile check-scan-shift-top check-scan-shift-bad check-x-reset \
	check-x-reset-rtl check-x-reset-netlist check-x-reset-bad report-flat-table report-worst-paths

# Kit
CHECK_CELL_LEFS := $(foreach vt,L R SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEFS := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef $(CHECK_CELL_LEFS)
# The kit has a later SIMPLE RVT FF file beside the one that the flow and
# sign-off read, and the timer would take delays from the last one read, so
# only the first file of each group by name is taken.
check_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(sort $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))
CHECK_LIBS_slow := $(call check_libs,SS)
CHECK_LIBS_typical := $(call check_libs,TT)
CHECK_LIBS_fast := $(call check_libs,FF)
CHECK_SPEF_slow := SS
CHECK_SPEF_typical := TT
CHECK_SPEF_fast := FF

# Tile
CHECK_TILE_NETLIST := $(BUILD)/fxc_tile/final/fxc_tile.v
CHECK_TILE_SPEF := $(BUILD)/fxc_tile/final/fxc_tile.spef
CHECK_TILE_VIEWS := $(BUILD)/fxc_tile/views

# Top
# The routed top is checked by default, with the parasitics that sign-off
# extracts at each corner, or else the flow's own. CHECK_TOP=place checks the
# placed top instead, with parasitics estimated from the placement and a
# stand-in clock tree, until the routed top exists.
CHECK_TOP ?= final
# Another routed top is checked by naming its final files and sign-off run.
CHECK_TOP_FINAL ?= $(BUILD)/fxc_top/final
CHECK_TOP_SIGNOFF ?= fxc_top
CHECK_TOP_PLACE := $(CHECKS)/top_place

ifeq ($(CHECK_TOP),place)
CHECK_TOP_NETLIST := $(CHECK_TOP_PLACE)/fxc_top.v
CHECK_TOP_TIMED := $(CHECK_TOP_PLACE)/fxc_top_tree.v
check_top_spef = $(CHECK_TOP_PLACE)/fxc_top_tree.spef
CHECK_TOP_INPUTS := $(CHECK_TOP_NETLIST) $(CHECK_TOP_TIMED)
else
CHECK_TOP_NETLIST := $(CHECK_TOP_FINAL)/fxc_top.v
CHECK_TOP_TIMED := $(CHECK_TOP_NETLIST)
check_top_spef = $(firstword $(wildcard $(BUILD)/signoff/$(CHECK_TOP_SIGNOFF)/parasitics/$(CHECK_SPEF_$(1)).spef) \
	$(CHECK_TOP_FINAL)/fxc_top.spef)
CHECK_TOP_INPUTS :=
endif

check_need = for file in $(1); do test -f $$file || { echo "FAIL  $$file is missing$(2)"; exit 1; }; done
check_need_top = $(call check_need,$(CHECK_TOP_NETLIST),$(if $(filter final,$(CHECK_TOP)), (CHECK_TOP=place checks the placed top until the top is routed)))

# Prints a report and fails on a non-zero exit, a FAIL line, or a report
# without a verdict. Follows the command whose exit it judges.
# $(1) report, $(2) log
check_verdict = status=$$?; cat $(1) 2> /dev/null; \
	if ! grep -q -E '^(PASS|FAIL)' $(1) 2> /dev/null; then \
	  echo "FAIL  no verdict, see $(2)"; tail -5 $(2); status=1; \
	fi; \
	grep -q '^FAIL' $(1) 2> /dev/null && status=1; \
	exit $$status

# Runs each target in turn, after a failure too, and fails if any failed.
check_each = status=0; for target in $(1); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# Every check and every bad-input case, which passes only when its check
# refuses the doctored copy.
check-hierarchy:
	@$(call check_each,check-flat-timing check-flat-timing-bad check-flat-joint-bad check-flat-clock check-tile-hop-bad \
		check-top-skew-bad check-scan-shift check-scan-shift-bad check-x-reset check-x-reset-bad check-sync-jitter \
		check-sync-jitter-bad)

# Placed top
$(CHECK_TOP_PLACE)/fxc_top.v $(CHECK_TOP_PLACE)/fxc_top_tree.v $(CHECK_TOP_PLACE)/fxc_top_tree.spef &: \
		$(BUILD)/fxc_top/place/fxc_top.def $(CHECK_TILE_VIEWS)/fxc_tile.lef $(CHECK_TILE_VIEWS)/fxc_tile_slow.lib \
		scripts/flat_top_place.tcl
	@test -n "$(PNR_EXE)" || { echo "FAIL  the timer is not installed"; exit 1; }
	@echo "Placed top as netlists, with a stand-in clock tree and estimated parasitics, in $(CHECK_TOP_PLACE)"
	@mkdir -p $(CHECK_TOP_PLACE)
	@CHECK_LEFS='$(CHECK_LEFS) $(CHECK_TILE_VIEWS)/fxc_tile.lef' \
	CHECK_LIBS='$(CHECK_LIBS_slow) $(CHECK_TILE_VIEWS)/fxc_tile_slow.lib' \
	CHECK_DEF=$< CHECK_SDC=$(CHECK_SDC) CHECK_RC=$(CHECK_PLATFORM)/setRC.tcl \
	CHECK_OUT=$(CHECK_TOP_PLACE) CHECK_THREADS=$(CHECK_THREADS) \
	$(call check_timer,scripts/flat_top_place.tcl,$(CHECK_TOP_PLACE)/place.log) \
		|| { tail -20 $(CHECK_TOP_PLACE)/place.log; exit 1; }

# Flat timing
# At each corner the top is timed twice, once on the tile's view and once
# with the tile's netlist and parasitics under each of the twelve copies.
# The worst setup and hold slack through every tile pin must agree within
# the limit. A third run times the flat design with inputs that carry one
# signal switching together, which no view can show. It must not turn a
# path that met into a miss.
CHECK_FLAT := $(CHECKS)/flat_timing/$(CHECK_TOP)

check_flat_design = CHECK_CORNER=$(1) CHECK_LIBS='$(CHECK_LIBS_$(1))' CHECK_SDC=$(CHECK_SDC) \
	CHECK_TOP_NETLIST=$(CHECK_TOP_TIMED) CHECK_TOP_SPEF=$(call check_top_spef,$(1)) \
	CHECK_TILE_LIB=$(CHECK_TILE_VIEWS)/fxc_tile_$(1).lib \
	CHECK_TILE_NETLIST=$(CHECK_TILE_NETLIST) CHECK_TILE_SPEF=$(CHECK_TILE_SPEF) CHECK_THREADS=$(CHECK_THREADS)

check-flat-timing:
	@$(call check_each,$(addprefix check-flat-timing-,$(CHECK_CORNERS)))

check-flat-timing-%: $(CHECK_TOP_INPUTS)
	@$(check_need_top)
	@mkdir -p $(CHECK_FLAT)
	@$(call check_flat_design,$*) CHECK_VIEW=model CHECK_TABLE=$(CHECK_FLAT)/$*_view.txt \
		CHECK_REPORT=$(CHECK_FLAT)/$*_view.rpt \
		$(call check_timer,scripts/flat_timing.tcl,$(CHECK_FLAT)/$*_view.log) \
		|| { cat $(CHECK_FLAT)/$*_view.rpt; tail -5 $(CHECK_FLAT)/$*_view.log; \
		     echo "FAIL  $*: the run on the tile's view failed"; exit 1; }
	@$(call check_flat_design,$*) CHECK_VIEW=flat CHECK_TABLE=$(CHECK_FLAT)/$*_flat.txt \
		CHECK_MODEL_TABLE=$(CHECK_FLAT)/$*_view.txt CHECK_LIMIT_PS=$(CHECK_FLAT_LIMIT_PS) \
		CHECK_REPORT=$(CHECK_FLAT)/$*.rpt \
		$(call check_timer,scripts/flat_timing.tcl,$(CHECK_FLAT)/$*_flat.log); \
	$(call check_verdict,$(CHECK_FLAT)/$*.rpt,$(CHECK_FLAT)/$*_flat.log)
	@$(call check_flat_design,$*) CHECK_VIEW=joint CHECK_TABLE=$(CHECK_FLAT)/$*_joint.txt \
		CHECK_MODEL_TABLE=$(CHECK_FLAT)/$*_flat.txt CHECK_REPORT=$(CHECK_FLAT)/$*_joint.rpt \
		$(call check_timer_joint,scripts/flat_timing.tcl,$(CHECK_FLAT)/$*_joint.log); \
	$(call check_verdict,$(CHECK_FLAT)/$*_joint.rpt,$(CHECK_FLAT)/$*_joint.log)

# The same comparison with the top's tie cells taken off the tile pins that
# they drive (CHECK_UNTIE in scripts/flat_design.tcl), in both runs. Flat
# timing carries the top's constants into the tile and drops the paths that
# they block; the view, written for every context, keeps them. Where
# check-flat-timing fails and this passes, the difference comes from those
# constants, with the view the pessimistic side; it does not replace
# check-flat-timing, whose verdict stands.
CHECK_FLAT_UNTIED := $(CHECK_FLAT)/untied

check-flat-timing-untied:
	@$(call check_each,$(addprefix check-flat-timing-untied-,$(CHECK_CORNERS)))

check-flat-timing-untied-%: $(CHECK_TOP_INPUTS)
	@$(check_need_top)
	@mkdir -p $(CHECK_FLAT_UNTIED)
	@$(call check_flat_design,$*) CHECK_UNTIE=1 CHECK_VIEW=model CHECK_TABLE=$(CHECK_FLAT_UNTIED)/$*_view.txt \
		CHECK_REPORT=$(CHECK_FLAT_UNTIED)/$*_view.rpt \
		$(call check_timer,scripts/flat_timing.tcl,$(CHECK_FLAT_UNTIED)/$*_view.log) \
		|| { cat $(CHECK_FLAT_UNTIED)/$*_view.rpt; tail -5 $(CHECK_FLAT_UNTIED)/$*_view.log; \
		     echo "FAIL  $*: the run on the tile's view failed"; exit 1; }
	@$(call check_flat_design,$*) CHECK_UNTIE=1 CHECK_VIEW=flat CHECK_TABLE=$(CHECK_FLAT_UNTIED)/$*_flat.txt \
		CHECK_MODEL_TABLE=$(CHECK_FLAT_UNTIED)/$*_view.txt CHECK_LIMIT_PS=$(CHECK_FLAT_LIMIT_PS) \
		CHECK_REPORT=$(CHECK_FLAT_UNTIED)/$*.rpt \
		$(call check_timer,scripts/flat_timing.tcl,$(CHECK_FLAT_UNTIED)/$*_flat.log); \
	$(call check_verdict,$(CHECK_FLAT_UNTIED)/$*.rpt,$(CHECK_FLAT_UNTIED)/$*_flat.log)

# The tile's fast view read at the slow corner must fail the comparison,
# with the tie cells on (check-flat-timing-bad) and off
# (check-flat-timing-untied-bad).
CHECK_FLAT_BAD := $(CHECKS)/flat_timing_bad

check-flat-timing-bad check-flat-timing-untied-bad: $(CHECK_TOP_INPUTS)
	@$(check_need_top)
	@mkdir -p $(CHECK_FLAT_BAD)/$@
	@$(call check_flat_design,slow) $(if $(findstring untied,$@),CHECK_UNTIE=1) CHECK_TILE_LIB=$(CHECK_TILE_VIEWS)/fxc_tile_fast.lib \
		CHECK_VIEW=model CHECK_TABLE=$(CHECK_FLAT_BAD)/$@/view.txt CHECK_REPORT=$(CHECK_FLAT_BAD)/$@/view.rpt \
		$(call check_timer,scripts/flat_timing.tcl,$(CHECK_FLAT_BAD)/$@/view.log) \
		|| { tail -5 $(CHECK_FLAT_BAD)/$@/view.log; echo "FAIL  the run on the fast view failed"; exit 1; }
	@if $(call check_flat_design,slow) $(if $(findstring untied,$@),CHECK_UNTIE=1) CHECK_VIEW=flat CHECK_TABLE=$(CHECK_FLAT_BAD)/$@/flat.txt \
	    CHECK_MODEL_TABLE=$(CHECK_FLAT_BAD)/$@/view.txt CHECK_LIMIT_PS=$(CHECK_FLAT_LIMIT_PS) \
	    CHECK_REPORT=$(CHECK_FLAT_BAD)/$@/flat.rpt $(call check_timer,scripts/flat_timing.tcl,$(CHECK_FLAT_BAD)/$@/flat.log); then \
	  echo "The comparison passed the fast view at the slow corner."; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(CHECK_FLAT_BAD)/$@/flat.rpt
	@grep -q '^FAIL  slow    setup' $(CHECK_FLAT_BAD)/$@/flat.rpt \
		|| { echo "The comparison failed, but not on setup."; exit 1; }
	@echo "The comparison refused the fast view at the slow corner, as it should."

# With 600 ps taken from the clk period, paths that met with every input
# alone must count as missed with inputs switching together.
check-flat-joint-bad: $(CHECK_TOP_INPUTS)
	@$(check_need_top)
	@$(call check_need,$(CHECK_FLAT)/slow_flat.txt, (run make check-flat-timing-slow first))
	@mkdir -p $(CHECK_FLAT_BAD)
	@if $(call check_flat_design,slow) CHECK_SDC=tests/cases/fxc_top_tight.sdc CHECK_VIEW=joint \
	    CHECK_TABLE=$(CHECK_FLAT_BAD)/joint.txt CHECK_MODEL_TABLE=$(CHECK_FLAT)/slow_flat.txt \
	    CHECK_REPORT=$(CHECK_FLAT_BAD)/joint.rpt \
	    $(call check_timer_joint,scripts/flat_timing.tcl,$(CHECK_FLAT_BAD)/joint.log); then \
	  echo "The check with inputs together passed a clock 600 ps short."; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(CHECK_FLAT_BAD)/joint.rpt
	@grep -q '^FAIL  slow    setup inputs together: .* [1-9][0-9]* met paths missed' $(CHECK_FLAT_BAD)/joint.rpt \
		|| { echo "The check with inputs together failed, but not on setup."; exit 1; }
	@echo "The check with inputs together refused a clock 600 ps short, as it should."

# The twelve largest differences of the last check-flat-timing, for each
# corner, check and direction of the tile pins, in one table.
CHECK_FLAT_TABLE := $(CHECK_FLAT)/table.txt

report-flat-table:
	@$(call check_need,$(foreach corner,$(CHECK_CORNERS),$(CHECK_FLAT)/$(corner).rpt), (run make check-flat-timing first))
	@rm -f $(CHECK_FLAT_TABLE)
	@( echo "Tile's view against flat timing, largest difference (flat less view) at a tile pin, from $(CHECK_FLAT)"; \
	  echo; \
	  printf '%-8s %-6s %-9s %5s %10s  %-32s %s\n' corner check direction pins "diff (ps)" "at pin" "verdict (at most $(CHECK_FLAT_LIMIT_PS) ps)"; \
	  for corner in $(CHECK_CORNERS); do \
	    for kind in setup hold; do \
	      for direction in input output; do \
	        line=$$(grep -E "^(PASS|FAIL)  $$corner +$$kind +$$direction +[0-9]+ pins, largest difference +[-+][0-9.]+ ps at " \
	          $(CHECK_FLAT)/$$corner.rpt); \
	        if [ $$(printf '%s' "$$line" | grep -c .) -ne 1 ]; then \
	          echo "FAIL  no single $$corner $$kind $$direction line in $(CHECK_FLAT)/$$corner.rpt" >&2; exit 1; \
	        fi; \
	        set -- $$line; \
	        printf '%-8s %-6s %-9s %5s %10s  %-32s %s\n' $$2 $$3 $$4 $$5 $$9 $${12} $$1; \
	      done; \
	    done; \
	  done ) > $(CHECK_FLAT_TABLE).new || { rm -f $(CHECK_FLAT_TABLE).new; exit 1; }
	@mv $(CHECK_FLAT_TABLE).new $(CHECK_FLAT_TABLE)
	@cat $(CHECK_FLAT_TABLE)

# Worst paths
# The five worst setup paths at the slow corner and hold paths at the fast
# corner, for each level in each mode, timed as sign-off times them: the tile
# alone, and the top on the tile's view. It is a report, which fails only
# when it cannot be made.
CHECK_WORST := $(CHECKS)/worst_paths
CHECK_MODES := func shift

# $(1) level, $(2) corner
check_worst_design = $(if $(filter fxc_top,$(1)),CHECK_NETLIST=$(CHECK_TOP_TIMED) CHECK_SPEF=$(call check_top_spef,$(2)) \
	CHECK_TILE_LIB=$(CHECK_TILE_VIEWS)/fxc_tile_$(2).lib,CHECK_NETLIST=$(CHECK_TILE_NETLIST) CHECK_SPEF=$(CHECK_TILE_SPEF))

# $(1) level, $(2) mode, $(3) corner, $(4) max or min
check_worst_paths = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_DELAY=$(4) CHECK_LIBS='$(CHECK_LIBS_$(3))' \
	$(call check_worst_design,$(1),$(3)) CHECK_SDC=constraints/$(1)_$(2).sdc CHECK_THREADS=$(CHECK_THREADS) \
	CHECK_PATHS=$(CHECK_WORST)/parts/$(1)_$(2)_$(3).txt \
	$(call check_timer,scripts/worst_paths.tcl,$(CHECK_WORST)/parts/$(1)_$(2)_$(3).log) \
	|| { grep '^FAIL' $(CHECK_WORST)/parts/$(1)_$(2)_$(3).log || tail -5 $(CHECK_WORST)/parts/$(1)_$(2)_$(3).log; \
	     echo "FAIL  worst paths of $(1) in $(2) mode at $(3)"; exit 1; }

# $(1) level, $(2) mode
define report_worst_paths
	@mkdir -p $(CHECK_WORST)/parts
	@rm -f $(CHECK_WORST)/$(1)_$(2).txt $(CHECK_WORST)/parts/$(1)_$(2)_*
	@$(call check_worst_paths,$(1),$(2),slow,max)
	@$(call check_worst_paths,$(1),$(2),fast,min)
	@{ cat $(CHECK_WORST)/parts/$(1)_$(2)_slow.txt; echo; cat $(CHECK_WORST)/parts/$(1)_$(2)_fast.txt; } \
		> $(CHECK_WORST)/$(1)_$(2).txt
	@echo "Worst paths of $(1) in $(2) mode in $(CHECK_WORST)/$(1)_$(2).txt"
endef

report-worst-paths:
	@$(call check_each,$(foreach level,fxc_tile fxc_top,$(addprefix report-worst-paths-$(level)-,$(CHECK_MODES))))

report-worst-paths-fxc_tile-%:
	@$(call check_need,$(CHECK_TILE_NETLIST) $(CHECK_TILE_SPEF))
	$(call report_worst_paths,fxc_tile,$*)

report-worst-paths-fxc_top-%: $(CHECK_TOP_INPUTS)
	@$(check_need_top)
	@$(call check_need,$(foreach corner,slow fast,$(CHECK_TILE_VIEWS)/fxc_tile_$(corner).lib $(call check_top_spef,$(corner))))
	$(call report_worst_paths,fxc_top,$*)

# Flat clock
# Block insertion and skew, the spread of the top's own registers, and the
# difference in mean arrival across every tile to tile hop.
CHECK_CLOCK := $(CHECKS)/flat_clock/$(CHECK_TOP)

check_flat_clock = $(call check_flat_design,$(1)) CHECK_VIEW=flat \
	CHECK_MAX_INSERTION_PS=$(CHECK_BLOCK_INSERTION_PS) CHECK_MAX_SKEW_PS=$(CHECK_BLOCK_SKEW_PS) \
	CHECK_MAX_TOP_SKEW_PS=$(CHECK_TOP_SKEW_PS) CHECK_MAX_HOP_PS=$(CHECK_TILE_HOP_PS)

check-flat-clock:
	@$(call check_each,$(addprefix check-flat-clock-,$(CHECK_CORNERS)))

check-flat-clock-%: $(CHECK_TOP_INPUTS)
	@$(check_need_top)
	@mkdir -p $(CHECK_CLOCK)
	@$(call check_flat_clock,$*) CHECK_REPORT=$(CHECK_CLOCK)/$*.rpt \
		$(call check_timer,scripts/flat_clock.tcl,$(CHECK_CLOCK)/$*.log); \
	$(call check_verdict,$(CHECK_CLOCK)/$*.rpt,$(CHECK_CLOCK)/$*.log)

# Each case script delays one clock net at the slow corner. The net into one
# tile gets 100 ps more, which the hop check must refuse. The earliest top
# register is moved to 100 ps past the latest, and the top's skew check must
# name it as its latest, because the top misses its skew target even without
# the case.
CHECK_CLOCK_BAD := $(CHECKS)/flat_clock_bad

# $(1) case script in tests/cases, without its extension
check_clock_case = $(call check_flat_clock,slow) CHECK_CASE=tests/cases/$(1).tcl CHECK_REPORT=$(CHECK_CLOCK_BAD)/$(1).rpt \
	$(call check_timer,scripts/flat_clock.tcl,$(CHECK_CLOCK_BAD)/$(1).log)

check-tile-hop-bad: $(CHECK_TOP_INPUTS)
	@$(check_need_top)
	@mkdir -p $(CHECK_CLOCK_BAD)
	@if $(call check_clock_case,tile_clock_late); then \
	  echo "The flat clock check passed a tile clock 100 ps late."; exit 1; \
	fi
	@grep -E '^(PASS|FAIL|        case)' $(CHECK_CLOCK_BAD)/tile_clock_late.rpt || tail -5 $(CHECK_CLOCK_BAD)/tile_clock_late.log
	@grep -q '^FAIL  slow    clk      tile hops .*u_tile_r1_c1' $(CHECK_CLOCK_BAD)/tile_clock_late.rpt \
		|| { echo "The flat clock check failed, but not on a hop of u_tile_r1_c1."; exit 1; }
	@echo "The hop check refused the tile clock 100 ps late, as it should."

check-top-skew-bad: $(CHECK_TOP_INPUTS)
	@$(check_need_top)
	@mkdir -p $(CHECK_CLOCK_BAD)
	@if $(call check_clock_case,top_register_late); then \
	  echo "The flat clock check passed a top register clock 100 ps past the latest."; exit 1; \
	fi
	@grep -E '^(PASS|FAIL|        case)' $(CHECK_CLOCK_BAD)/top_register_late.rpt || tail -5 $(CHECK_CLOCK_BAD)/top_register_late.log
	@pin=$$(sed -n 's/^        case: .* clock pin //p' $(CHECK_CLOCK_BAD)/top_register_late.rpt); \
	test -n "$$pin" && grep '^FAIL  slow    clk      top skew ' $(CHECK_CLOCK_BAD)/top_register_late.rpt | grep -q -F "latest $$pin)" \
		|| { echo "The flat clock check failed, but not with the delayed register as the top's latest."; exit 1; }
	@echo "The top's skew check refused a register clock 100 ps past the latest, as it should."

# Cell models for simulation
# The kit models its RVT cells only. LVT and SLVT cells have the same logic,
# so renamed copies of those models stand in for them.
CHECK_CELLS := $(CHECKS)/cells
CHECK_CELL_MODELS := $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
	$(CHECK_PLATFORM)/verilog/stdcell/empty.v

$(CHECK_CELLS)/cells.f: $(CHECK_CELL_MODELS)
	@test -n "$(filter %_SEQ_RVT_TT_220101.v,$^)" || { echo "FAIL  no cell models under $(CHECK_PLATFORM)"; exit 1; }
	@echo "LVT and SLVT cell models in $(@D)"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for model in $^; do \
	  for vt in L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	@{ printf '%s\n' $(abspath $^); ls $(abspath $(@D))/*.v; } > $@

# Scan shift
# The chain table (length and inversion of each chain) is traced from the
# netlist, and the bench shifts a pattern through every chain at once.
# $(1) work folder, $(2) top module, $(3) netlists, $(4) bench macro or nothing
CHECK_SCAN := $(CHECKS)/scan_shift

define check_scan_shift
	@$(call check_need,$(3))
	@mkdir -p $(1)
	@python3 scripts/scan_chains.py --top $(2) $(addprefix --lef ,$(CHECK_CELL_LEFS)) --plusargs $(1)/chains.f \
		$(3) > $(1)/chains.txt; status=$$?; cat $(1)/chains.txt; exit $$status
	@{ printf '%s\n' $(abspath tests/scan_shift_tb.sv $(3)); cat $(CHECK_CELLS)/cells.f; } > $(1)/files.f
	@$(call check_simulation,$(1)/files.f,scan_shift_tb,$(1)/chains.f,$(4),$(1),$(1)/shift.log); \
	status=$$?; grep -E '^(PASS|FAIL|SCAN SHIFT|ERROR)' $(1)/shift.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(1)/shift.log; then \
	  echo "FAIL  scan shift of $(2), see $(1)/shift.log"; exit 1; \
	fi
endef

check-scan-shift:
	@$(call check_each,check-scan-shift-tile check-scan-shift-top)

check-scan-shift-tile: $(CHECK_CELLS)/cells.f
	$(call check_scan_shift,$(CHECK_SCAN)/tile,fxc_tile,$(CHECK_TILE_NETLIST),SCAN_TILE)

check-scan-shift-top: $(CHECK_CELLS)/cells.f $(CHECK_TOP_INPUTS)
	@$(check_need_top)
	$(call check_scan_shift,$(CHECK_SCAN)/$(CHECK_TOP),fxc_top,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST),)

# A copy of the tile netlist with one flop taken out of its chain must fail
# twice: the chain table finds a flop on no chain, and the shift with the
# clean netlist's table finds one chain a flop short.
CHECK_SCAN_BAD := $(CHECKS)/scan_shift_bad
CHECK_SCAN_CLEAN := $(CHECK_SCAN)/tile/chains.f

check-scan-shift-bad: check-scan-shift-tile
	@mkdir -p $(CHECK_SCAN_BAD)
	@python3 tests/cases/scan_bypass.py $(CHECK_TILE_NETLIST) $(CHECK_SCAN_BAD)/fxc_tile.v
	@if python3 scripts/scan_chains.py --top fxc_tile $(addprefix --lef ,$(CHECK_CELL_LEFS)) \
	    $(CHECK_SCAN_BAD)/fxc_tile.v > $(CHECK_SCAN_BAD)/chains.txt; then \
	  echo "The chain table accepted a netlist with a flop on no chain."; exit 1; \
	fi
	@grep '^FAIL' $(CHECK_SCAN_BAD)/chains.txt
	@{ printf '%s\n' $(abspath tests/scan_shift_tb.sv $(CHECK_SCAN_BAD)/fxc_tile.v); cat $(CHECK_CELLS)/cells.f; } \
		> $(CHECK_SCAN_BAD)/files.f
	@if $(call check_simulation,$(CHECK_SCAN_BAD)/files.f,scan_shift_tb,$(CHECK_SCAN_CLEAN),SCAN_TILE,$(CHECK_SCAN_BAD),$(CHECK_SCAN_BAD)/shift.log); then \
	  echo "The scan shift passed a netlist with a flop bypassed."; exit 1; \
	fi
	@grep '^FAIL' $(CHECK_SCAN_BAD)/shift.log
	@test $$(grep -c '^FAIL  chain' $(CHECK_SCAN_BAD)/shift.log) -eq 1 \
		|| { echo "The scan shift failed, but not on exactly one chain."; exit 1; }
	@echo "The scan checks refused the tile with a flop bypassed, as they should."

# Four-state reset
# Both resets are held low for their shortest time with every other input
# unknown, and no control output may then be unknown, on the RTL and on the
# top's netlist with the tile netlists.
CHECK_XRESET := $(CHECKS)/x_reset
CHECK_ICG_MODEL := $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(1) work folder, $(2) design files, $(3) list of more files or nothing, $(4) what is simulated
define check_x_reset
	@$(call check_need,$(2))
	@mkdir -p $(1)
	@{ printf '%s\n' $(abspath $(2) tests/x_reset_tb.sv); $(if $(3),cat $(3),true); } > $(1)/files.f
	@echo "Four-state reset of $(4)"
	@$(call check_simulation,$(1)/files.f,x_reset_tb,,,$(1),$(1)/x_reset.log); \
	status=$$?; grep -E '^(X RESET|ERROR)' $(1)/x_reset.log; \
	if [ $$status -ne 0 ] || ! grep -q '^X RESET PASS' $(1)/x_reset.log; then \
	  echo "FAIL  four-state reset, see $(1)/x_reset.log"; exit 1; \
	fi
endef

check-x-reset:
	@$(call check_each,check-x-reset-rtl check-x-reset-netlist)

check-x-reset-rtl:
	$(call check_x_reset,$(CHECK_XRESET)/rtl,$(TOP_RTL) $(CHECK_ICG_MODEL),,the RTL)

check-x-reset-netlist: $(CHECK_CELLS)/cells.f $(CHECK_TOP_INPUTS)
	@$(check_need_top)
	$(call check_x_reset,$(CHECK_XRESET)/$(CHECK_TOP),$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST),$(CHECK_CELLS)/cells.f,$(notdir $(CHECK_TOP_NETLIST)) with the tile netlists)

# A copy of the RTL whose cs_valid register has lost its reset must fail.
CHECK_XRESET_BAD := $(CHECKS)/x_reset_bad
CHECK_XRESET_CASE := rtl/fxc_output_stage.sv

check-x-reset-bad:
	@mkdir -p $(CHECK_XRESET_BAD)
	@sed -f tests/cases/cs_valid_no_reset.sed $(CHECK_XRESET_CASE) > $(CHECK_XRESET_BAD)/$(notdir $(CHECK_XRESET_CASE))
	@! cmp -s $(CHECK_XRESET_CASE) $(CHECK_XRESET_BAD)/$(notdir $(CHECK_XRESET_CASE)) \
		|| { echo "The doctored copy of $(CHECK_XRESET_CASE) is unchanged."; exit 1; }
	@printf '%s\n' $(abspath $(filter-out $(CHECK_XRESET_CASE),$(TOP_RTL)) $(CHECK_ICG_MODEL) \
		$(CHECK_XRESET_BAD)/$(notdir $(CHECK_XRESET_CASE)) tests/x_reset_tb.sv) > $(CHECK_XRESET_BAD)/files.f
	@if $(call check_simulation,$(CHECK_XRESET_BAD)/files.f,x_reset_tb,,,$(CHECK_XRESET_BAD),$(CHECK_XRESET_BAD)/x_reset.log); then \
	  echo "The four-state check passed an output stage without the reset of cs_valid."; exit 1; \
	fi
	@grep -E '^(ERROR|X RESET)' $(CHECK_XRESET_BAD)/x_reset.log
	@grep -q 'first: cs_valid is x' $(CHECK_XRESET_BAD)/x_reset.log \
		|| { echo "The four-state check failed, but not on cs_valid."; exit 1; }
	@echo "The four-state check refused the output stage without the reset of cs_valid, as it should."
