# Timer and simulator commands of the hierarchy checks, included by scripts/checks.mk

CHECK_THREADS := 4

# Timing: laypnr on one of the check scripts, run from the project root,
# with every gate input timed alone. The second form keeps laypnr's default,
# in which inputs that carry one signal switch together.
# $(1) script, $(2) log
check_timer = CHECK_SCRIPT=$(1) $(PNR_EXE) -exit -no_init -no_splash tools/inputs_alone.tcl > $(2) 2>&1
check_timer_joint = $(PNR_EXE) -exit -no_init -no_splash $(1) > $(2) 2>&1

# Simulation: Poppy, four-state, without the cells' timing.
# $(1) file list, $(2) bench module, $(3) file of plusargs or nothing,
# $(4) macro to define or nothing, $(5) work folder, $(6) log
check_simulation = TMPDIR=/tmp $(POPPY) sim -f $(1) $(if $(3),-f $(3)) --top $(2) $(if $(4),+define+$(4)) \
	-nospecify --seed 1 --threads 1 --build-threads $(CHECK_THREADS) --cache $(5)/cache > $(6) 2>&1
