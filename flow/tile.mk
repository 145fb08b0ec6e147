# fxc_tile layout through placement
#
# PNR_EXE (the place-and-route executable) comes from the tools include.

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_PROJECT_DIR := $(abspath $(TILE_FLOW_DIR)/..)
TILE_BUILD ?= $(TILE_PROJECT_DIR)/build/fxc_tile
TILE_NETLIST ?= $(TILE_BUILD)/synth/fxc_tile.v
TILE_SDC ?= $(TILE_PROJECT_DIR)/constraints/fxc_tile_flow.sdc
TILE_CONFIG := $(TILE_FLOW_DIR)/fxc_tile/config.mk
TILE_SCRIPTS := $(TILE_FLOW_DIR)/scripts
TILE_RESULTS = $(TILE_BUILD)/results/asap7/fxc_tile/base
TILE_STAMPS = $(TILE_BUILD)/stamps
TILE_VIEW_EXE ?= $(shell command -v openroad)

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# change it. SDFH stays free, so that repair can size the scan flops.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

TILE_ORFS = cd $(TILE_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(TILE_NETLIST) SDC_FILE=$(TILE_SDC) \
	DONT_USE_CELLS='$(TILE_DONT_USE)' \
	-o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

.PHONY: tile-floorplan tile-place tile-place-report tile-clean

# Netlist and constraints
# A new netlist or SDC restarts the flow from the netlist read.
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set"; exit 1; }
	mkdir -p $(@D)
	rm -f $(TILE_RESULTS)/1_synth.* $(TILE_RESULTS)/2_* $(TILE_RESULTS)/3_*
	cp $< $@

$(TILE_RESULTS)/1_2_yosys.sdc: $(TILE_SDC)
	mkdir -p $(@D)
	rm -f $(TILE_RESULTS)/1_synth.* $(TILE_RESULTS)/2_* $(TILE_RESULTS)/3_*
	cp $< $@

# Stages
# A changed script restarts the flow from the stage that runs it.
$(TILE_STAMPS)/floorplan: $(TILE_CONFIG) $(TILE_SCRIPTS)/tile_floorplan.tcl \
		$(TILE_SCRIPTS)/scan_swap.tcl $(TILE_SCRIPTS)/tile_pdn.tcl $(TILE_SCRIPTS)/tile_pins.tcl
	mkdir -p $(@D)
	rm -f $(TILE_RESULTS)/2_* $(TILE_RESULTS)/3_*
	touch $@

$(TILE_STAMPS)/place: $(TILE_STAMPS)/floorplan $(TILE_SCRIPTS)/scan_stitch.tcl
	rm -f $(TILE_RESULTS)/3_*
	touch $@

TILE_INPUTS = $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc

tile-floorplan: $(TILE_INPUTS) $(TILE_STAMPS)/floorplan
	$(TILE_ORFS) floorplan
	$(TILE_ORFS) all_defs

tile-place: $(TILE_INPUTS) $(TILE_STAMPS)/place
	$(TILE_ORFS) place
	$(TILE_ORFS) all_defs
	mkdir -p $(TILE_BUILD)/place
	cp $(TILE_RESULTS)/3_place.odb.def $(TILE_BUILD)/place/fxc_tile.def

# Placed timing, utilization and congestion, and a picture
TILE_LOGS = $(TILE_BUILD)/logs/asap7/fxc_tile/base

tile-place-report: tile-place
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_report.tcl RUN_LOG_NAME_STEM=3_tile_report \
		TILE_REPORT=$(TILE_BUILD)/place/report.txt
	sed -n -e '/IR report/,/Percentage drop/p' -e '/Final congestion report/,/Total wirelength/p' \
		$(TILE_LOGS)/3_tile_report.log >> $(TILE_BUILD)/place/report.txt
	mkdir -p $(TILE_BUILD)/pictures
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_picture.tcl RUN_LOG_NAME_STEM=3_tile_picture \
		OPENROAD_EXE=$(TILE_VIEW_EXE) QT_QPA_PLATFORM=offscreen \
		PICTURE_DEF=$(TILE_BUILD)/place/fxc_tile.def PICTURE_FILE=$(TILE_BUILD)/pictures/fxc_tile_place.png
	@test -s $(TILE_BUILD)/pictures/fxc_tile_place.png || { echo "no picture written"; exit 1; }

tile-clean:
	rm -rf $(TILE_BUILD)/results $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/objects \
		$(TILE_STAMPS) $(TILE_BUILD)/place $(TILE_BUILD)/pictures
