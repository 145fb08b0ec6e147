# Release 1.2 top: power recovery on the release 1.1 ECO top
#
# The top's flow include, read before this one, defines most names used
# here, so they appear in recipes only. The stage starts from copies of the
# ECO top's final database, SDC and SPEF (7_start.*), times them with
# release 1.2's tile views and swaps threshold voltages by slack. The stock
# final report and GDS merge then run on its result, with release 1.2's
# tile GDS, in a work folder of its own.

TOP_LP_BUILD := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../build/fxc_top_lp)
TOP_LP_RESULTS = $(TOP_LP_BUILD)/results/asap7/fxc_top/base
TOP_LP_FINAL = $(TOP_LP_BUILD)/final
TOP_LP_STAMPS = $(TOP_LP_BUILD)/stamps
TOP_LP_SCRIPTS = $(addprefix $(TOP_SCRIPTS)/,top_power.tcl power_procs.tcl)
TOP_LP_TILE_FILES = $(addprefix $(TILE_LP_VIEWS)/,fxc_tile.lef fxc_tile_slow.lib fxc_tile_fast.lib) \
	$(TILE_LP_FINAL)/fxc_tile.gds

# Setup keeps 15 ps at SS where it had as much, as in the tile. Hold keeps
# what it had where that is under 10 ps, since the sample inputs' 1.9 ps at
# FF is not to fall.
TOP_LP_ORFS = $(subst $(TOP_BUILD),$(TOP_LP_BUILD),$(TOP_ORFS)) TILE_VIEWS=$(TILE_LP_VIEWS) \
	ADDITIONAL_GDS=$(TILE_LP_FINAL)/fxc_tile.gds POWER_SETUP_MARGIN_PS=15 POWER_HOLD_MARGIN_PS=10 \
	$(foreach file,$(TOP_LP_TILE_FILES),-o $(file))

# The ECO top's final files, as the start
TOP_LP_START = $(ECO_LAYOUT_FINAL)/fxc_top.odb $(ECO_LAYOUT_FINAL)/fxc_top.sdc $(ECO_LAYOUT_FINAL)/fxc_top.spef

.PHONY: top-lp top-lp-files top-lp-picture

$(TOP_LP_STAMPS)/power.sum: FORCE
	$(call content_stamp,$(TOP_LP_SCRIPTS) $(TOP_LP_START) $(filter-out %.gds,$(TOP_LP_TILE_FILES)),)

$(TOP_LP_STAMPS)/gds.sum: FORCE
	$(call content_stamp,$(TILE_LP_FINAL)/fxc_tile.gds,)

$(TOP_LP_STAMPS)/power: $(TOP_LP_STAMPS)/power.sum
	rm -rf $(TOP_LP_RESULTS)
	mkdir -p $(TOP_LP_RESULTS)
	cp $(ECO_LAYOUT_FINAL)/fxc_top.odb $(TOP_LP_RESULTS)/7_start.odb
	cp $(ECO_LAYOUT_FINAL)/fxc_top.sdc $(TOP_LP_RESULTS)/7_start.sdc
	cp $(ECO_LAYOUT_FINAL)/fxc_top.spef $(TOP_LP_RESULTS)/7_start.spef
	touch $@

$(TOP_LP_STAMPS)/gds: $(TOP_LP_STAMPS)/gds.sum $(TOP_LP_STAMPS)/power
	rm -f $(TOP_LP_RESULTS)/6_1_merged.gds $(TOP_LP_RESULTS)/6_final.gds
	touch $@

$(TOP_LP_RESULTS)/6_1_fill.odb: $(TOP_LP_STAMPS)/power
	$(TOP_LP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_power.tcl RUN_LOG_NAME_STEM=7_power

$(TOP_LP_RESULTS)/6_final.def: $(TOP_LP_RESULTS)/6_1_fill.odb
	$(TOP_LP_ORFS) do-6_report
	cp $(TOP_LP_RESULTS)/6_1_fill.sdc $(TOP_LP_RESULTS)/6_final.sdc

$(TOP_LP_RESULTS)/6_final.gds: $(TOP_LP_STAMPS)/gds $(TOP_LP_RESULTS)/6_final.def
	@test -s $(TILE_LP_FINAL)/fxc_tile.gds || { echo "no tile GDS at $(TILE_LP_FINAL)/fxc_tile.gds"; exit 1; }
	$(TOP_LP_ORFS) do-gds

# The start and the tile must exist before their content is stamped, so
# the stage's own files are made by a second make.
top-lp: eco-layout tile-lp
	@$(MAKE) --no-print-directory top-lp-files

top-lp-files: $(TOP_LP_RESULTS)/6_final.gds
	$(TOP_LP_ORFS) all_defs
	$(call top_copy,$(TOP_LP_RESULTS)/6_final.def,$(TOP_LP_FINAL)/fxc_top.def)
	$(call top_copy,$(TOP_LP_RESULTS)/6_final.gds,$(TOP_LP_FINAL)/fxc_top.gds)
	$(call top_copy,$(TOP_LP_RESULTS)/6_final.v,$(TOP_LP_FINAL)/fxc_top.v)
	$(call top_copy,$(TOP_LP_RESULTS)/6_final.odb,$(TOP_LP_FINAL)/fxc_top.odb)
	$(call top_copy,$(TOP_LP_RESULTS)/6_final.spef,$(TOP_LP_FINAL)/fxc_top.spef)
	$(call top_copy,$(TOP_LP_RESULTS)/6_final.sdc,$(TOP_LP_FINAL)/fxc_top.sdc)

# Picture of the release 1.2 top
top-lp-picture: top-lp
	mkdir -p $(TOP_LP_BUILD)/pictures
	rm -f $(TOP_LP_BUILD)/pictures/fxc_top_lp_final.png
	$(TOP_LP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_picture.tcl RUN_LOG_NAME_STEM=7_lp_picture \
		OPENROAD_EXE=$(TOP_VIEW_EXE) QT_QPA_PLATFORM=offscreen \
		PICTURE_DEF=$(TOP_LP_FINAL)/fxc_top.def PICTURE_FILE=$(TOP_LP_BUILD)/pictures/fxc_top_lp_final.png
	@test -s $(TOP_LP_BUILD)/pictures/fxc_top_lp_final.png || { echo "no picture written"; exit 1; }
