# fxc_top layout through placement
#
# PNR_EXE (the place-and-route executable) comes from the tools include.
# TOP_TILE_VIEWS names the tile's LEF and Liberty views.

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/..)
TOP_BUILD ?= $(TOP_PROJECT_DIR)/build/fxc_top
TOP_NETLIST ?= $(TOP_BUILD)/synth/fxc_top.v
TOP_SDC ?= $(TOP_PROJECT_DIR)/constraints/fxc_top_flow.sdc
TOP_TILE_VIEWS ?= $(TOP_PROJECT_DIR)/build/fxc_tile/views
TOP_CONFIG := $(TOP_FLOW_DIR)/fxc_top/config.mk
TOP_SCRIPTS := $(TOP_FLOW_DIR)/scripts
TOP_RESULTS = $(TOP_BUILD)/results/asap7/fxc_top/base
TOP_LOGS = $(TOP_BUILD)/logs/asap7/fxc_top/base
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_VIEW_EXE ?= $(shell command -v openroad)

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# change it. SDFH stays free, so that repair can size the scan flops.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

TOP_ORFS = cd $(TOP_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) TILE_VIEWS=$(TOP_TILE_VIEWS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_VIEWS = $(TOP_TILE_VIEWS)/fxc_tile.lef $(TOP_TILE_VIEWS)/fxc_tile_slow.lib $(TOP_TILE_VIEWS)/fxc_tile_fast.lib

.PHONY: top-floorplan top-place top-place-report top-ir top-clean

# Netlist, constraints and tile views
# A new netlist, SDC or tile view restarts the flow from the netlist read.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_VIEWS)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set"; exit 1; }
	mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	cp $< $@

# Stages
# A changed script restarts the flow from the stage that runs it.
$(TOP_STAMPS)/floorplan: $(TOP_CONFIG) $(TOP_SCRIPTS)/top_floorplan.tcl $(TOP_SCRIPTS)/top_pins.tcl \
		$(TOP_SCRIPTS)/top_scan_swap.tcl $(TOP_SCRIPTS)/scan_swap.tcl $(TOP_SCRIPTS)/top_regions.tcl \
		$(TOP_SCRIPTS)/top_pdn.tcl $(TOP_SCRIPTS)/top_bumps.tcl
	mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	touch $@

$(TOP_STAMPS)/place: $(TOP_STAMPS)/floorplan $(TOP_SCRIPTS)/scan_stitch.tcl $(TOP_SCRIPTS)/top_place_repair.tcl
	rm -f $(TOP_RESULTS)/3_*
	touch $@

TOP_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: $(TOP_INPUTS) $(TOP_STAMPS)/floorplan
	$(TOP_ORFS) floorplan
	$(TOP_ORFS) all_defs
	mkdir -p $(TOP_BUILD)/floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb.def $(TOP_BUILD)/floorplan/fxc_top.def
	cp $(TOP_RESULTS)/fxc_top_bumps.toml $(TOP_BUILD)/floorplan/bumps.toml

# Setup is repaired once more after detailed placement, because the
# placer's own repairs leave long chains of small buffers on the paths that
# cross the array.
top-place: top-floorplan $(TOP_STAMPS)/place
	$(TOP_ORFS) place place_repair_timing
	$(TOP_ORFS) all_defs
	mkdir -p $(TOP_BUILD)/place
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb.def $(TOP_BUILD)/place/fxc_top.def

# Placed timing, regions, congestion and a picture
top-place-report: top-place
	rm -f $(TOP_BUILD)/place/report.txt $(TOP_BUILD)/pictures/fxc_top_place.png
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_report.tcl RUN_LOG_NAME_STEM=3_top_report \
		TOP_REPORT=$(TOP_BUILD)/place/report.txt
	echo Congestion >> $(TOP_BUILD)/place/report.txt
	sed -n '/Final congestion report/,/Total wirelength/p' $(TOP_LOGS)/3_top_report.log \
		>> $(TOP_BUILD)/place/report.txt
	@grep -q 'Total wirelength' $(TOP_BUILD)/place/report.txt || { echo "placed report is incomplete"; exit 1; }
	@grep -q 'chains not as specified: 0' $(TOP_BUILD)/place/report.txt || { echo "scan chains are broken"; exit 1; }
	mkdir -p $(TOP_BUILD)/pictures
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_picture.tcl RUN_LOG_NAME_STEM=3_top_picture \
		OPENROAD_EXE=$(TOP_VIEW_EXE) QT_QPA_PLATFORM=offscreen \
		PICTURE_DEF=$(TOP_BUILD)/place/fxc_top.def PICTURE_FILE=$(TOP_BUILD)/pictures/fxc_top_place.png
	@test -s $(TOP_BUILD)/pictures/fxc_top_place.png || { echo "no picture written"; exit 1; }

# Static IR drop of the placed grid, fed at the bumps
top-ir: top-place
	rm -f $(TOP_BUILD)/place/ir.txt
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_ir.tcl RUN_LOG_NAME_STEM=3_top_ir \
		TOP_IR_REPORT=$(TOP_BUILD)/place/ir.txt
	@grep -q 'PASS$$' $(TOP_BUILD)/place/ir.txt || { cat $(TOP_BUILD)/place/ir.txt; echo "IR drop over its limit or not measured"; exit 1; }

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects \
		$(TOP_STAMPS) $(TOP_BUILD)/floorplan $(TOP_BUILD)/place $(TOP_BUILD)/pictures
