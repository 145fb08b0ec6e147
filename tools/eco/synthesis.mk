# Release 1.1 ECO: the patched top, synthesized as the reference that the
# ECO's netlist is proved against. make eco-source writes the patched copy
# first; its design description lists the copied RTL.
ECO_SYNTH := $(abspath $(BUILD)/fxc_top_eco/synth)
ECO_NETLIST := $(ECO_SYNTH)/fxc_top.v
ECO_DESIGN := $(BUILD)/fxc_top_eco/source/designs/fxc_top.json

.PHONY: synth-eco eco-netlist

synth-eco: eco-source
	@$(MAKE) --no-print-directory eco-netlist

eco-netlist: $(ECO_SYNTH)/fxc_top.v

$(ECO_SYNTH)/fxc_top.v: $(ECO_SYNTH)/inputs.stamp
	$(call run_synthesis,fxc_top,$(call design_files,$(ECO_DESIGN)),$(TOP_SYNTH_SDC),fxc_tile,$(TOP_MACRO_LIBS))

$(ECO_SYNTH)/inputs.stamp: FORCE
	@test -f $(ECO_DESIGN) || { echo "no patched copy: make eco-source writes $(ECO_DESIGN)"; exit 1; }
	$(call content_stamp,$(call design_files,$(ECO_DESIGN)) $(TOP_SDCS) $(SYNTH_INPUTS) $(TOP_MACRO_LIBS),$(GATESYN_VERSION))
