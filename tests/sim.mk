# Testbench of fxc_top, included by the project Makefile

SIM_DIR    := build/sim
SIM_TOP    := fxc_tb
SIM_PERIOD := 1
SIM_TESTS  := workload line_rate config small_step,convergence saturation,step_15 readback \
              overflow,underflow packets,step_range core_reset,reset_pair core_reset_slow mgmt_reset \
              reset_mid_packet,reset_pending_step

# Package first, then the rest of the RTL, the model and the bench
SIM_RTL    := $(wildcard rtl/fxc_pkg.sv) $(filter-out rtl/fxc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH  := model/fxc_model.sv tb/fxc_tb.sv

# The clock gate wrapper instantiates a kit cell, whose model is read
# from the installed platform and never copied here
SIM_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_FILES  := $(SIM_RTL) $(SIM_BENCH) $(SIM_CELLS)

VERILATOR  ?= verilator
SIM_VDIR   := $(SIM_DIR)/verilator

# Runs every entry with $(1) +test=ENTRY and writes the logs to $(2). An
# entry is one test or a comma-separated group run in one simulation.
# A run passes on exit status 0 with a BENCH PASS line and no BENCH FAIL.
define sim_run_tests
	@mkdir -p $(2); passed=0; failed=0; \
	for test in $(SIM_TESTS); do \
	  start=$$(date +%s%N); \
	  $(1) +test=$$test +period_ns=$(SIM_PERIOD) > $(2)/$$test.log 2>&1; status=$$?; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2)/$$test.log && ! grep -q 'BENCH FAIL' $(2)/$$test.log; then \
	    passed=$$((passed + 1)); printf 'PASS  %-36s %7d ms\n' $$test $$elapsed; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-36s %7d ms  %s\n' $$test $$elapsed $(2)/$$test.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: sim sim-build

sim-build: $(SIM_VDIR)/$(SIM_TOP)

$(SIM_VDIR)/$(SIM_TOP): $(SIM_FILES)
	@test -f $(SIM_CELLS) || { echo "cell models not found: $(SIM_CELLS)"; exit 1; }
	@mkdir -p $(SIM_VDIR)
	TMPDIR=/tmp $(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top $(SIM_TOP) -Mdir $(SIM_VDIR) -o $(SIM_TOP) $(SIM_FILES) > $(SIM_DIR)/verilator.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/verilator.log; exit 1; }

sim: $(SIM_VDIR)/$(SIM_TOP)
	$(call sim_run_tests,$(SIM_VDIR)/$(SIM_TOP),$(SIM_DIR)/logs)

# Synchronizer jitter
# A model bound into every synchronizer holds a changed output for one more
# edge at random, as a real two-flop synchronizer may. The bench that
# sign-off runs must not reach inside the design, so this bench is built
# apart. Run reset_jitter must pass on the RTL, and must fail on a copy of
# the packet port whose request FIFO takes words while the port is closed.
SIM_JITTER_DIR   := $(SIM_DIR)/jitter
SIM_JITTER_SEEDS := 0 1 2 3 4
SIM_JITTER_CASE  := rtl/fxc_packet_port.sv

.PHONY: check-sync-jitter check-sync-jitter-bad

# $(1) folder, $(2) RTL files
define sim_jitter_build
	@mkdir -p $(1)
	@TMPDIR=/tmp $(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FXC_SYNC_JITTER \
	  --top $(SIM_TOP) -Mdir $(1)/verilator -o $(SIM_TOP) $(2) model/fxc_model.sv tb/fxc_sync_jitter.sv tb/fxc_tb.sv \
	  $(SIM_CELLS) > $(1)/verilator.log 2>&1 || { tail -20 $(1)/verilator.log; echo "FAIL  the jitter bench does not build"; exit 1; }
endef

# Prints one line a seed and the number of seeds that failed, to $(2)
# $(1) folder
define sim_jitter_runs
	failed=0; \
	for seed in $(SIM_JITTER_SEEDS); do \
	  $(1)/verilator/$(SIM_TOP) +test=reset_jitter +seed=$$seed +period_ns=$(SIM_PERIOD) > $(1)/seed$$seed.log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $(1)/seed$$seed.log && ! grep -q 'BENCH FAIL' $(1)/seed$$seed.log; then \
	    echo "pass  seed $$seed: $$(grep -h 'synchronizer changes held' $(1)/seed$$seed.log)"; \
	  else \
	    failed=$$((failed + 1)); echo "fail  seed $$seed: $$(grep -h -m1 ERROR $(1)/seed$$seed.log)"; \
	  fi; \
	done
endef

check-sync-jitter: $(SIM_FILES)
	$(call sim_jitter_build,$(SIM_JITTER_DIR)/rtl,$(SIM_RTL))
	@$(call sim_jitter_runs,$(SIM_JITTER_DIR)/rtl); \
	if [ $$failed -ne 0 ]; then echo "FAIL  reset_jitter failed on $$failed seeds of the RTL"; exit 1; fi; \
	echo "PASS  reset_jitter passed on every seed of the RTL"

check-sync-jitter-bad: $(SIM_FILES)
	@mkdir -p $(SIM_JITTER_DIR)/bad
	@sed -f tests/cases/port_open_stuck.sed $(SIM_JITTER_CASE) > $(SIM_JITTER_DIR)/bad/$(notdir $(SIM_JITTER_CASE))
	@! cmp -s $(SIM_JITTER_CASE) $(SIM_JITTER_DIR)/bad/$(notdir $(SIM_JITTER_CASE)) \
		|| { echo "The doctored copy of $(SIM_JITTER_CASE) is unchanged."; exit 1; }
	$(call sim_jitter_build,$(SIM_JITTER_DIR)/bad,$(filter-out $(SIM_JITTER_CASE),$(SIM_RTL)) $(SIM_JITTER_DIR)/bad/$(notdir $(SIM_JITTER_CASE)))
	@$(call sim_jitter_runs,$(SIM_JITTER_DIR)/bad); \
	if [ $$failed -eq 0 ]; then echo "reset_jitter passed a request FIFO that takes words while the port is closed."; exit 1; fi; \
	echo "reset_jitter refused a request FIFO that takes words while the port is closed, on $$failed seeds, as it should."

# Bad copies of the RTL that a bench run must refuse
# $(1) folder, $(2) RTL file, $(3) sed script, $(4) test, $(5) error the
# run must stop on, $(6) what the copy does
define sim_bad_case
	@mkdir -p $(1)/rtl
	@sed -f $(3) $(2) > $(1)/rtl/$(notdir $(2))
	@! cmp -s $(2) $(1)/rtl/$(notdir $(2)) || { echo "The doctored copy of $(2) is unchanged."; exit 1; }
	@TMPDIR=/tmp $(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top $(SIM_TOP) \
	  -Mdir $(1)/verilator -o $(SIM_TOP) $(filter-out $(2),$(SIM_RTL)) $(1)/rtl/$(notdir $(2)) \
	  $(SIM_BENCH) $(SIM_CELLS) > $(1)/verilator.log 2>&1 \
	  || { tail -20 $(1)/verilator.log; echo "FAIL  the doctored bench does not build"; exit 1; }
	@$(1)/verilator/$(SIM_TOP) +test=$(4) +period_ns=$(SIM_PERIOD) > $(1)/$(4).log 2>&1; \
	if grep -q '^BENCH PASS' $(1)/$(4).log; then echo "$(4) passed $(6)."; exit 1; fi; \
	grep -m 1 '$(5)' $(1)/$(4).log || { echo "$(4) failed, but not on $(5)."; exit 1; }
	@echo "$(4) refused $(6), as it should."
endef

.PHONY: check-cs-hold-bad check-step-15-bad

# The output stage's data register loading from the column-2 valid while
# the reset holds cs_valid at 0
check-cs-hold-bad: $(SIM_FILES)
	$(call sim_bad_case,$(SIM_DIR)/cs_hold_bad,rtl/fxc_output_stage.sv,tests/cases/cs_data_load_in_reset.sed,core_reset,changed without cs_valid,the output stage whose cs_data loads without cs_valid in reset)

# The lowest stored bit of tap 0's accumulator held at 0, which only the
# smallest step reaches
check-step-15-bad: $(SIM_FILES)
	$(call sim_bad_case,$(SIM_DIR)/step_15_bad,rtl/fxc_coef_update.sv,tests/cases/acc_lsb_stuck.sed,step_15,cs_data .*model,the accumulators with their lowest bit held at 0)
