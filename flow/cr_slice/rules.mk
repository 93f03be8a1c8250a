# CR_SLICE IMPLEMENTATION
NUM_CORES ?= 6
SLICE_WORK = $(CURDIR)/build/cr_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/cr_slice/base
SLICE_RTL ?= rtl

# The platform config overwrites DONT_USE_CELLS, so the list goes on the
# command line. DFFHQx4 has no scan twin, and SDFH stays free for resizing.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/cr_slice/config.mk WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SLICE_DONT_USE)' SLICE_RTL_DIR=$(abspath $(SLICE_RTL))

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-gds slice-views slice-image slice-clock-report

slice-synth: platform
	$(SLICE_ORFS) synth
	python3 scripts/check_withdrawn.py $(SLICE_RESULTS)/1_2_yosys.v

slice-floorplan: slice-synth
	$(SLICE_ORFS) floorplan

slice-place: slice-floorplan
	$(SLICE_ORFS) place
	python3 scripts/check_withdrawn.py $(SLICE_RESULTS)/3_place.odb

slice-cts: slice-place
	$(SLICE_ORFS) cts

slice-grt: slice-cts
	$(SLICE_ORFS) grt

slice-route: slice-grt
	$(SLICE_ORFS) route

slice-gds: slice-route
	$(SLICE_ORFS) finish
	python3 scripts/check_withdrawn.py $(SLICE_RESULTS)/6_final.odb

# Timing views are written one corner per session. The ORFS run target does
# not pass on the exit code, so every view is removed first and must exist
# afterwards.
SLICE_VIEWS = $(SLICE_WORK)/views

slice-views: slice-gds
	mkdir -p $(SLICE_VIEWS)
	rm -f $(SLICE_VIEWS)/cr_slice*
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS)/cr_slice.v
	for corner in slow typical fast; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cr_slice/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_VIEWS) > /dev/null; \
	  test -s $(SLICE_VIEWS)/cr_slice_$$corner.lib && test -s $(SLICE_VIEWS)/cr_slice_$$corner.spef \
	    || { tail -20 $(SLICE_WORK)/logs/asap7/cr_slice/base/7_views_$$corner.log; exit 1; }; \
	done
	test -s $(SLICE_VIEWS)/cr_slice.lef

# Clock arrivals by branch on the last database that has a tree
slice-clock-report:
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cr_slice/clock_report.tcl RUN_LOG_NAME_STEM=clock_report > /dev/null
	grep -A8 "arrivals in ps" $(SLICE_WORK)/logs/asap7/cr_slice/base/clock_report.log

# The picture is taken from the final database once it exists, else from
# the placed one.
SLICE_IMAGE_STAGE = $(if $(wildcard $(SLICE_RESULTS)/6_final.odb),6_final,3_place)

slice-image:
	SLICE_ODB=$(SLICE_RESULTS)/$(SLICE_IMAGE_STAGE).odb SLICE_DEF=$(SLICE_WORK)/$(SLICE_IMAGE_STAGE).def \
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
