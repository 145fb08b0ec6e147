# Testbench of fxc_top, included by the project Makefile

SIM_DIR    := build/sim
SIM_TOP    := fxc_tb
SIM_PERIOD := 1
SIM_TESTS  := workload line_rate config small_step,convergence saturation readback \
              overflow,underflow packets core_reset,reset_pair core_reset_slow mgmt_reset,reset_jitter \
              reset_mid_packet,reset_pending_step

# Package first, then the rest of the RTL, the model and the bench
SIM_RTL    := $(wildcard rtl/fxc_pkg.sv) $(filter-out rtl/fxc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH  := model/fxc_model.sv tb/fxc_sync_jitter.sv tb/fxc_tb.sv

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
