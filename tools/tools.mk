# Tool commands, options and recipes, included by the project Makefile

# Synthesis: gatesyn
GATESYN := gatesyn
GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl

# A power weight (1% of power worth so many % of area) prices switching and
# leakage in the mapping. The tile is built with it, the top without.
TILE_SYNTH_POWER := 1

# Runs the synthesis script for one level into the folder of the target.
# $(1) top module, $(2) RTL files, $(3) SDC, $(4) modules left as black boxes,
# $(5) timing views of those modules, where they exist yet, $(6) power weight
define run_synthesis
	@test -n "$(GATESYN_VERSION)" || { echo "$(GATESYN) is not installed"; exit 1; }
	@test -n "$(2)" || { echo "no RTL files listed for $(1)"; exit 1; }
	@mkdir -p $(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_FILES='$(2)' SYNTH_SDC=$(3) SYNTH_BLACKBOXES='$(4)' SYNTH_MACRO_LIBS='$(5)' \
	SYNTH_POWER='$(6)' SYNTH_THREADS=$(THREADS) TMPDIR=/tmp $(GATESYN) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h -E '\[FLOW-04[026]\]' $(@D)/synth.log | cut -d' ' -f3- >> $(@D)/summary.txt
	@cat $(@D)/summary.txt
endef

# Netlists
# The top times its paths through the tiles by the tile's slow view once the
# layout has written one, and by guesses at the tile's pins before that.
TOP_MACRO_LIBS = $(wildcard $(TILE_VIEWS)/fxc_tile_slow.lib)

$(TILE_NETLIST): $(TILE_SYNTH)/inputs.stamp
	$(call run_synthesis,fxc_tile,$(TILE_RTL),$(TILE_SYNTH_SDC),,,$(TILE_SYNTH_POWER))

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.stamp
	$(call run_synthesis,fxc_top,$(TOP_RTL),$(TOP_SYNTH_SDC),fxc_tile,$(TOP_MACRO_LIBS))

# A netlist is rebuilt when the content of its sources, constraints or script
# changes, or the synthesis version does.
SYNTH_INPUTS := $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl

$(TILE_SYNTH)/inputs.stamp: FORCE
	$(call content_stamp,$(TILE_RTL) $(TILE_SDCS) $(SYNTH_INPUTS),$(GATESYN_VERSION) power $(TILE_SYNTH_POWER))

$(TOP_SYNTH)/inputs.stamp: FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDCS) $(SYNTH_INPUTS) $(TOP_MACRO_LIBS),$(GATESYN_VERSION))

# Place and route: laypnr, run by the layout flow through OPENROAD_EXE
PNR_EXE := $(shell command -v laypnr)

# Clock tree bounds that only laypnr's tree builder takes. The flows add
# them to CTS_ARGS as CTS_BOUNDS: the tile's skew target is 50 ps and the
# top's 20 ps, with sink slew held under the 60 ps that typical timing allows.
PNR_TILE_CTS_BOUNDS := -max_skew 50 -max_sink_slew 50
PNR_TOP_CTS_BOUNDS := -max_skew 20 -max_sink_slew 50

# Simulation: Poppy
POPPY := poppy

# Equivalence: eqcheck
EQCHECK := eqcheck

# The machine brings these four. CI stops at once when one is missing.
TEAM_TOOLS := gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@missing=; \
	for tool in $(TEAM_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "not installed:$$missing"; exit 1; fi; \
	for tool in $(TEAM_TOOLS); do $$tool --version 2>&1 | head -1; done
