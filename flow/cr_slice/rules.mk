# CR_SLICE IMPLEMENTATION
NUM_CORES ?= 6
SLICE_WORK = $(CURDIR)/build/cr_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/cr_slice/base
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/cr_slice/eco
SLICE_ECO_LOGS = $(SLICE_WORK)/logs/asap7/cr_slice/eco
SLICE_RTL ?= rtl
SLICE_FLOW = $(CURDIR)/flow/cr_slice

# The platform config overwrites DONT_USE_CELLS, so the list goes on the
# command line. DFFHQx4 has no scan twin, and SDFH stays free for resizing.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_FLOW)/config.mk WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SLICE_DONT_USE)' SLICE_RTL_DIR=$(abspath $(SLICE_RTL))
SLICE_ECO_ORFS = $(SLICE_ORFS) FLOW_VARIANT=eco

# STAGE INPUTS
# Every stage reads the configuration, the SDC and the platform copy. A hook
# script counts for the stage whose ORFS step sources it, so a new hook in
# config.mk is added to its stage's list here.
SLICE_INPUTS = $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/cr_slice.sdc $(PLATFORM_COPY)/WITHDRAWN.txt \
  $(CURDIR)/flow/platform/copy_platform.py
SLICE_SETTINGS = DONT_USE_CELLS=$(SLICE_DONT_USE) FLOW_HOME=$(FLOW_HOME)
SLICE_synth_INPUTS = $(or $(filter %.sv %.v,$(shell MAKEFLAGS= $(SLICE_ORFS) print-VERILOG_FILES)), \
  $(error ORFS gave no VERILOG_FILES for cr_slice))
SLICE_floorplan_INPUTS = $(SLICE_RESULTS)/1_synth.odb $(SLICE_RESULTS)/1_synth.sdc \
  $(addprefix $(SLICE_FLOW)/,die_size.tcl post_floorplan.tcl macros.tcl scan_swap.tcl pins.tcl clock_gate.tcl pdn.tcl)
SLICE_place_INPUTS = $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/2_floorplan.sdc \
  $(SLICE_FLOW)/scan_stitch.tcl $(SLICE_FLOW)/post_detail_place.tcl
SLICE_cts_INPUTS = $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.sdc \
  $(addprefix $(SLICE_FLOW)/,pre_cts.tcl post_cts.tcl clock_groups.tcl clock_macros.tcl clock_local_gates.tcl clock_ungated.tcl) \
  $(CURDIR)/flow/clock_sizing.tcl
SLICE_grt_INPUTS = $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc
SLICE_route_INPUTS = $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/5_1_grt.sdc $(SLICE_RESULTS)/route.guide
SLICE_finish_INPUTS = $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc
SLICE_eco_INPUTS = $(addprefix $(SLICE_RESULTS)/6_final.,odb sdc spef) $(SLICE_FLOW)/eco.tcl
SLICE_views_INPUTS = $(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_ECO_RESULTS)/6_final.v $(SLICE_FLOW)/views.tcl $(SLICE_FLOW)/view_inputs.tcl

# STAGE RESULTS
# A rerun removes the stage's own files and those of every later stage.
SLICE_VIEWS = $(SLICE_WORK)/views
SLICE_synth_RESULTS = $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_synth.odb $(SLICE_RESULTS)/1_synth.sdc
SLICE_floorplan_RESULTS = $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/2_floorplan.sdc
SLICE_place_RESULTS = $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.sdc
SLICE_cts_RESULTS = $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc
SLICE_grt_RESULTS = $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/5_1_grt.sdc $(SLICE_RESULTS)/route.guide
SLICE_route_RESULTS = $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc
SLICE_finish_RESULTS = $(addprefix $(SLICE_RESULTS)/6_final.,odb v sdc def spef gds)
SLICE_eco_RESULTS = $(addprefix $(SLICE_ECO_RESULTS)/6_final.,odb v sdc def spef gds)
SLICE_views_RESULTS = $(SLICE_VIEWS)/cr_slice.v $(SLICE_VIEWS)/cr_slice.lef \
  $(foreach corner,slow typical fast,$(SLICE_VIEWS)/cr_slice_$(corner).lib $(SLICE_VIEWS)/cr_slice_$(corner).spef)

SLICE_views_CLEAN = $(SLICE_VIEWS)/cr_slice*
SLICE_eco_CLEAN = $(SLICE_ECO_RESULTS)/6_* $(SLICE_views_CLEAN)
SLICE_finish_CLEAN = $(SLICE_RESULTS)/6_* $(SLICE_eco_CLEAN)
SLICE_route_CLEAN = $(SLICE_RESULTS)/5_2_* $(SLICE_RESULTS)/5_3_* $(SLICE_RESULTS)/5_route.* $(SLICE_finish_CLEAN)
SLICE_grt_CLEAN = $(SLICE_RESULTS)/5_1_* $(SLICE_RESULTS)/route.guide $(SLICE_route_CLEAN)
SLICE_cts_CLEAN = $(SLICE_RESULTS)/4_* $(SLICE_grt_CLEAN)
SLICE_place_CLEAN = $(SLICE_RESULTS)/3_* $(SLICE_cts_CLEAN)
SLICE_floorplan_CLEAN = $(SLICE_RESULTS)/2_* $(SLICE_place_CLEAN)
SLICE_synth_CLEAN = $(SLICE_RESULTS)/1_* $(SLICE_RESULTS)/mem*.json $(SLICE_RESULTS)/clock_period.txt $(SLICE_floorplan_CLEAN)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-gds slice-eco slice-write-eco \
  slice-views slice-write-views slice-image slice-clock-report

slice-synth: platform
	$(call orfs_stage,SLICE,synth)
	python3 scripts/check_withdrawn.py $(SLICE_RESULTS)/1_2_yosys.v

slice-floorplan: slice-synth
	$(call orfs_stage,SLICE,floorplan)

slice-place: slice-floorplan
	$(call orfs_stage,SLICE,place)
	python3 scripts/check_withdrawn.py $(SLICE_RESULTS)/3_place.odb

slice-cts: slice-place
	$(call orfs_stage,SLICE,cts)

slice-grt: slice-cts
	$(call orfs_stage,SLICE,grt)

slice-route: slice-grt
	$(call orfs_stage,SLICE,route)

slice-gds: slice-route
	$(call orfs_stage,SLICE,finish)
	python3 scripts/check_withdrawn.py $(SLICE_RESULTS)/6_final.odb

slice-eco: slice-gds
	$(call stage,SLICE,eco,$(MAKE) --no-print-directory slice-write-eco)
	python3 scripts/check_withdrawn.py $(SLICE_ECO_RESULTS)/6_final.odb

slice-views: slice-eco
	$(call stage,SLICE,views,$(MAKE) --no-print-directory slice-write-views)

# ECO ON THE ROUTED SLICE
# eco.tcl patches the base variant's final database into 6_1_fill of the eco
# variant, and the flow's own report and GDS steps take it from there. The
# script writes its database last, so a missing one shows the end of its log.
slice-write-eco:
	mkdir -p $(SLICE_ECO_RESULTS)
	rm -f $(SLICE_ECO_RESULTS)/6_*
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null; \
	  test -s $(SLICE_ECO_RESULTS)/6_1_fill.odb || { tail -20 $(SLICE_ECO_LOGS)/6_0_eco.log; exit 1; }
	$(SLICE_ECO_ORFS) do-6_report > /dev/null || { tail -20 $(SLICE_ECO_LOGS)/6_report.log; exit 1; }
	$(SLICE_ECO_ORFS) do-gds > /dev/null || { tail -20 $(SLICE_ECO_LOGS)/6_1_merge.log; exit 1; }
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc

# Timing views are written one corner per session. The ORFS run target does
# not pass on the exit code, so every view is removed first and must exist
# afterwards.
slice-write-views:
	mkdir -p $(SLICE_VIEWS)
	rm -f $(SLICE_VIEWS)/cr_slice*
	cp $(SLICE_ECO_RESULTS)/6_final.v $(SLICE_VIEWS)/cr_slice.v
	for corner in slow typical fast; do \
	  $(SLICE_ECO_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_VIEWS) > /dev/null; \
	  test -s $(SLICE_VIEWS)/cr_slice_$$corner.lib && test -s $(SLICE_VIEWS)/cr_slice_$$corner.spef \
	    || { tail -20 $(SLICE_ECO_LOGS)/7_views_$$corner.log; exit 1; }; \
	done
	test -s $(SLICE_VIEWS)/cr_slice.lef

# Clock arrivals by branch on the last database that has a tree
slice-clock-report:
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cr_slice/clock_report.tcl RUN_LOG_NAME_STEM=clock_report > /dev/null
	grep -A8 "arrivals in ps" $(SLICE_WORK)/logs/asap7/cr_slice/base/clock_report.log

# The picture is taken from the final (ECO) database once it exists, else
# from the base variant's final or placed one.
SLICE_IMAGE_ODB = $(firstword $(wildcard $(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.odb) $(SLICE_RESULTS)/3_place.odb)
SLICE_IMAGE_STAGE = $(basename $(notdir $(SLICE_IMAGE_ODB)))

slice-image:
	SLICE_ODB=$(SLICE_IMAGE_ODB) SLICE_DEF=$(SLICE_WORK)/$(SLICE_IMAGE_STAGE).def \
	  openroad -no_init -no_splash -exit flow/cr_slice/write_def.tcl
	$(PYTHON_EXE) flow/cr_slice/layout_image.py $(SLICE_WORK)/$(SLICE_IMAGE_STAGE).def \
	  $(SLICE_WORK)/cr_slice_$(SLICE_IMAGE_STAGE).png 1200 \
	  $(addprefix $(PLATFORM_COPY)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_32x46.lef fakeram7_128x64.lef)

# CI CHECKS OF THE PLACED SLICE
.PHONY: slice-global-place slice-check-placed slice-check-floorplan

slice-global-place: slice-floorplan
	$(SLICE_ORFS) $(SLICE_RESULTS)/3_3_place_gp.odb

slice-check-placed:
	ODB=$(SLICE_RESULTS)/3_place.odb LEGALIZED=1 openroad -exit -no_init -threads 4 scripts/check_placed.tcl

slice-check-floorplan:
	openroad -python -exit -no_init -threads 4 scripts/check_floorplan.py \
	  --slice $(SLICE_RESULTS)/3_place.odb --slice-config flow/cr_slice/config.mk
