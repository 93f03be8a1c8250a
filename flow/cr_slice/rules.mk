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

.PHONY: slice-synth slice-floorplan slice-place slice-image

slice-synth: platform
	$(SLICE_ORFS) synth
	python3 scripts/check_withdrawn.py $(SLICE_RESULTS)/1_2_yosys.v

slice-floorplan: slice-synth
	$(SLICE_ORFS) floorplan

slice-place: slice-floorplan
	$(SLICE_ORFS) place
	python3 scripts/check_withdrawn.py $(SLICE_RESULTS)/3_place.odb

slice-image:
	SLICE_ODB=$(SLICE_RESULTS)/3_place.odb SLICE_DEF=$(SLICE_WORK)/3_place.def \
	  openroad -no_init -no_splash -exit flow/cr_slice/write_def.tcl
	$(PYTHON_EXE) flow/cr_slice/layout_image.py $(SLICE_WORK)/3_place.def $(SLICE_WORK)/cr_slice_place.png 1200 \
	  $(addprefix $(PLATFORM_COPY)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_32x46.lef fakeram7_128x64.lef)

# CI STOPS AFTER GLOBAL PLACEMENT
.PHONY: slice-global-place slice-check-placed slice-check-floorplan

slice-global-place: slice-floorplan
	$(SLICE_ORFS) $(SLICE_RESULTS)/3_3_place_gp.odb

slice-check-placed:
	ODB=$(SLICE_RESULTS)/3_3_place_gp.odb openroad -exit -no_init -threads 4 scripts/check_placed.tcl

slice-check-floorplan:
	openroad -python -exit -no_init -threads 4 scripts/check_floorplan.py \
	  --slice $(SLICE_RESULTS)/3_3_place_gp.odb --slice-config flow/cr_slice/config.mk
