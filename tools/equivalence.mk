# Equivalence of the netlists with the RTL: eqcheck, with gatesyn's reference

EQCHECK_WALL := 1200

# SS libraries, as synthesis reads them
EQCHECK_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

eqcheck_comma := ,
eqcheck_space := $(subst ,, )
eqcheck_list = $(subst $(eqcheck_space),$(eqcheck_comma)$(eqcheck_space),$(strip $(1)))

# Job file of one proof, written into the work folder.
# $(1) top module, $(2) candidate netlist under net/, $(3) clocks, $(4) more keys
define eqcheck_job
input_paths:
  - ['ref/$(1).v', 'ref/$(1).v.boxes']
  - ['net/$(2)', 'ref/$(1).v.boxes']
verilog_design1_top: $(1)
verilog_design2_top: $(1)
liberty_files: [$(call eqcheck_list,$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(call eqcheck_list,$(3))]
hints: ['hints']
threads: $(THREADS)
budget_wall_s: $(EQCHECK_WALL)
report_json: report.json
log_file: eqcheck.log
$(4)
endef

# One proof in $(1), whose net/ already holds the candidate, with the job
# in EQCHECK_JOB. $(2) top module, $(3) RTL files, $(4) reference options,
# $(5) stages folder of synthesis
#
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved work folder with every input one level
# down, the synthesis stages copied in as hints. The reference's findings
# other than names are printed, since an x or an undriven net there would
# need a dont_care in the job.
define run_eqcheck
	@test -n "$(EQCHECK_LIBS)" || { echo "no SS libraries under $(FLOW_HOME)"; exit 1; }
	@test -d $(5) || { echo "no synthesis stages in $(5)"; exit 1; }
	rm -rf $(1)/ref $(1)/hints $(1)/report.json $(1)/eqcheck.log
	mkdir -p $(1)/ref
	cp -r $(5) $(1)/hints
	TMPDIR=/tmp $(GATESYN) ref --top $(2) $(addprefix --lib ,$(EQCHECK_LIBS)) $(4) \
		--findings $(1)/ref/findings.txt -o $(1)/ref/$(2).v $(3) > $(1)/ref.log 2>&1 \
		|| { tail -20 $(1)/ref.log; exit 1; }
	@grep -v -E '^(wire|memory|module|file) ' $(1)/ref/findings.txt || true
	printf '%s\n' "$$EQCHECK_JOB" > $(1)/job.yaml
	cd $$(realpath $(1)) && TMPDIR=/tmp $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h 'Verdict' run.log | tail -1; \
		if [ $$status -ne 0 ]; then echo "eqcheck exit $$status, see $(1)/run.log"; exit 1; fi
endef

.PHONY: equiv-tile equiv-synth equiv-synth-tile equiv-synth-top

# Placed tile
# The last netlist of the tile's placement, scan-stitched, written by the
# router from its own database. Its scan outputs carry the chains while the
# RTL ties them low, so they leave both sides, and scan_en is held low.
EQCHECK_TILE := $(BUILD)/fxc_tile/eqcheck/place

equiv-tile: export EQCHECK_JOB = $(call eqcheck_job,fxc_tile,fxc_tile_noscan.v,clk,constants: {scan_en: 0})
equiv-tile: tile-place
	rm -rf $(EQCHECK_TILE)/net
	mkdir -p $(EQCHECK_TILE)/net
	EQCHECK_DB=$(TILE_RESULTS)/3_place.odb EQCHECK_NET=$(abspath $(EQCHECK_TILE)/net) \
		$(PNR_EXE) -exit -no_init -no_splash tools/eqcheck_netlist.tcl > $(EQCHECK_TILE)/netlist.log 2>&1 \
		|| { tail -20 $(EQCHECK_TILE)/netlist.log; exit 1; }
	$(call run_eqcheck,$(EQCHECK_TILE),fxc_tile,$(TILE_RTL),--remove-port scan_out,$(TILE_SYNTH)/stages)

# Synthesized netlists
# Scan is not in them yet, so the scan outputs stay. The top keeps the tile
# as a box on both sides, and with two clocks the control rule is off, so
# glitches and crossings are left to sign-off.
EQCHECK_SYNTH_TILE := $(BUILD)/fxc_tile/eqcheck/synth
EQCHECK_SYNTH_TOP := $(BUILD)/fxc_top/eqcheck/synth

equiv-synth: equiv-synth-tile equiv-synth-top

equiv-synth-tile: export EQCHECK_JOB = $(call eqcheck_job,fxc_tile,fxc_tile.v,clk,)
equiv-synth-tile: $(TILE_NETLIST)
	rm -rf $(EQCHECK_SYNTH_TILE)/net
	mkdir -p $(EQCHECK_SYNTH_TILE)/net
	cp $(TILE_NETLIST) $(EQCHECK_SYNTH_TILE)/net/
	$(call run_eqcheck,$(EQCHECK_SYNTH_TILE),fxc_tile,$(TILE_RTL),,$(TILE_SYNTH)/stages)

equiv-synth-top: export EQCHECK_JOB = $(call eqcheck_job,fxc_top,fxc_top.v,clk mgmt_clk,control_rule: off)
equiv-synth-top: $(TOP_NETLIST)
	rm -rf $(EQCHECK_SYNTH_TOP)/net
	mkdir -p $(EQCHECK_SYNTH_TOP)/net
	cp $(TOP_NETLIST) $(EQCHECK_SYNTH_TOP)/net/
	$(call run_eqcheck,$(EQCHECK_SYNTH_TOP),fxc_top,$(TOP_RTL),--blackbox fxc_tile,$(TOP_SYNTH)/stages)
