# Four-state runs of the testbench in Poppy, included after tests/sim.mk

POPPY      ?= poppy
POPPY_DIR  := $(SIM_DIR)/poppy
POPPY_SEED ?= 1

.PHONY: sim-4state

$(POPPY_DIR)/files.f: $(SIM_FILES)
	@test -f $(SIM_CELLS) || { echo "cell models not found: $(SIM_CELLS)"; exit 1; }
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(abspath $(SIM_FILES)) > $@

sim-4state: $(POPPY_DIR)/files.f
	$(call sim_run_tests,TMPDIR=/tmp $(POPPY) sim -f $(POPPY_DIR)/files.f --top $(SIM_TOP) --seed $(POPPY_SEED) --threads 1 --build-threads 4 --timescale 1ns/1ps --cache $(POPPY_DIR)/cache,$(POPPY_DIR)/logs)
