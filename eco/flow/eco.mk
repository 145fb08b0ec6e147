# Release 1.1 ECO layout on release 1.0's routed top
#
# The top's flow include, read after this one, defines most names used
# here, so they appear in recipes only.
#
# The stage starts from copies of release 1.0's final database, SDC and
# SPEF (7_start.*), adds the gates of the step range check and routes only
# the nets they touch. The stock final report and GDS merge then run on its
# result, in a work folder of its own, as for the 1.0 top's last stage.

ECO_LAYOUT_BUILD := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../build/fxc_top_eco)
ECO_LAYOUT_RESULTS = $(ECO_LAYOUT_BUILD)/results/asap7/fxc_top/base
ECO_LAYOUT_LOGS = $(ECO_LAYOUT_BUILD)/logs/asap7/fxc_top/base
ECO_LAYOUT_FINAL = $(ECO_LAYOUT_BUILD)/final
ECO_LAYOUT_STAMPS = $(ECO_LAYOUT_BUILD)/stamps
ECO_LAYOUT_SCRIPT = $(TOP_SCRIPTS)/eco_step_range.tcl
ECO_ORFS = $(subst $(TOP_BUILD),$(ECO_LAYOUT_BUILD),$(TOP_ORFS))

# Release 1.0's final files, as the start
ECO_START = $(TOP_FINAL)/fxc_top.odb $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_FINAL)/fxc_top.spef

.PHONY: eco-layout eco-layout-files eco-picture

$(ECO_LAYOUT_STAMPS)/eco.sum: FORCE
	$(call content_stamp,$(ECO_LAYOUT_SCRIPT) $(TOP_SCRIPTS)/flow_procs.tcl $(ECO_START),)

$(ECO_LAYOUT_STAMPS)/gds.sum: FORCE
	$(call content_stamp,$(TOP_TILE_GDS),)

$(ECO_LAYOUT_STAMPS)/eco: $(ECO_LAYOUT_STAMPS)/eco.sum
	rm -rf $(ECO_LAYOUT_RESULTS)
	mkdir -p $(ECO_LAYOUT_RESULTS)
	cp $(TOP_FINAL)/fxc_top.odb $(ECO_LAYOUT_RESULTS)/7_start.odb
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(ECO_LAYOUT_RESULTS)/7_start.sdc
	cp $(TOP_FINAL)/fxc_top.spef $(ECO_LAYOUT_RESULTS)/7_start.spef
	touch $@

$(ECO_LAYOUT_STAMPS)/gds: $(ECO_LAYOUT_STAMPS)/gds.sum $(ECO_LAYOUT_STAMPS)/eco
	rm -f $(ECO_LAYOUT_RESULTS)/6_1_merged.gds $(ECO_LAYOUT_RESULTS)/6_final.gds
	touch $@

$(ECO_LAYOUT_RESULTS)/6_1_fill.odb: $(ECO_LAYOUT_STAMPS)/eco
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_LAYOUT_SCRIPT) RUN_LOG_NAME_STEM=7_step_eco

$(ECO_LAYOUT_RESULTS)/6_final.def: $(ECO_LAYOUT_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report
	cp $(ECO_LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_LAYOUT_RESULTS)/6_final.sdc

$(ECO_LAYOUT_RESULTS)/6_final.gds: $(ECO_LAYOUT_STAMPS)/gds $(ECO_LAYOUT_RESULTS)/6_final.def
	@test -s $(TOP_TILE_GDS) || { echo "no tile GDS at $(TOP_TILE_GDS)"; exit 1; }
	$(ECO_ORFS) do-gds

# The start must exist before its content is stamped, so the ECO's own
# files are made by a second make.
eco-layout: top-eco
	@$(MAKE) --no-print-directory eco-layout-files

# The DEF written from the final database keeps the routing obstructions,
# which the hand-off's keep-out check reads.
eco-layout-files: $(ECO_LAYOUT_RESULTS)/6_final.gds
	$(ECO_ORFS) all_defs
	$(call top_copy,$(ECO_LAYOUT_RESULTS)/6_final.def,$(ECO_LAYOUT_FINAL)/fxc_top.def)
	$(call top_copy,$(ECO_LAYOUT_RESULTS)/6_final.gds,$(ECO_LAYOUT_FINAL)/fxc_top.gds)
	$(call top_copy,$(ECO_LAYOUT_RESULTS)/6_final.v,$(ECO_LAYOUT_FINAL)/fxc_top.v)
	$(call top_copy,$(ECO_LAYOUT_RESULTS)/6_final.odb,$(ECO_LAYOUT_FINAL)/fxc_top.odb)
	$(call top_copy,$(ECO_LAYOUT_RESULTS)/6_final.spef,$(ECO_LAYOUT_FINAL)/fxc_top.spef)
	$(call top_copy,$(ECO_LAYOUT_RESULTS)/6_final.sdc,$(ECO_LAYOUT_FINAL)/fxc_top.sdc)

# Picture of the ECO top
eco-picture: eco-layout
	mkdir -p $(ECO_LAYOUT_BUILD)/pictures
	rm -f $(ECO_LAYOUT_BUILD)/pictures/fxc_top_eco_final.png
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_picture.tcl RUN_LOG_NAME_STEM=7_eco_picture \
		OPENROAD_EXE=$(TOP_VIEW_EXE) QT_QPA_PLATFORM=offscreen \
		PICTURE_DEF=$(ECO_LAYOUT_FINAL)/fxc_top.def PICTURE_FILE=$(ECO_LAYOUT_BUILD)/pictures/fxc_top_eco_final.png
	@test -s $(ECO_LAYOUT_BUILD)/pictures/fxc_top_eco_final.png || { echo "no picture written"; exit 1; }
