TOP_WORK = $(CURDIR)/build/sarabande_cr
TOP_RESULTS = $(TOP_WORK)/results/asap7/sarabande_cr/base
TOP_SLICE_WORK = $(CURDIR)/build/cr_slice
TOP_SLICE_VIEWS ?= $(TOP_SLICE_WORK)/views
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/cr_slice.lef

# The platform makefile overwrites DONT_USE_CELLS, so the list goes on the
# command line. DFFHQx4 has no scan twin, and SDFH stays free for resizing.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Threads of each top stage; detailed routing may be given more
TOP_CORES ?= 4

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/sarabande_cr/config.mk \
	WORK_HOME=$(TOP_WORK) \
	SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	SLICE_LEF=$(TOP_SLICE_LEF) \
	SLICE_GDS=$(TOP_SLICE_WORK)/results/asap7/cr_slice/base/6_final.gds \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-gds top-planned-abstract top-slice-views top-bumps top-picture top-check-floorplan

# Synthesis stops at the netlist, which needs no slice views
top-synth: platform
	mkdir -p $(TOP_WORK)
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v > $(TOP_WORK)/synth.log 2>&1 || (tail -30 $(TOP_WORK)/synth.log; exit 1)

top-floorplan: top-synth
	$(TOP_ORFS) floorplan > $(TOP_WORK)/floorplan.log 2>&1 || (tail -30 $(TOP_WORK)/floorplan.log; exit 1)

top-place: top-floorplan
	$(TOP_ORFS) place > $(TOP_WORK)/place.log 2>&1 || (tail -30 $(TOP_WORK)/place.log; exit 1)

top-cts: top-place
	$(TOP_ORFS) cts > $(TOP_WORK)/cts.log 2>&1 || (tail -30 $(TOP_WORK)/cts.log; exit 1)

top-grt: top-cts
	$(TOP_ORFS) grt > $(TOP_WORK)/grt.log 2>&1 || (tail -30 $(TOP_WORK)/grt.log; exit 1)

top-route: top-grt
	$(TOP_ORFS) route > $(TOP_WORK)/route.log 2>&1 || (tail -30 $(TOP_WORK)/route.log; exit 1)

top-gds: top-route
	$(TOP_ORFS) finish > $(TOP_WORK)/finish.log 2>&1 || (tail -30 $(TOP_WORK)/finish.log; exit 1)
	python3 scripts/check_withdrawn.py $(TOP_RESULTS)/6_final.odb

# Until the slice has a placed abstract, one is written from its floorplan.
# Give it to the top with TOP_SLICE_LEF=build/sarabande_cr/planned/cr_slice.lef.
top-planned-abstract:
	mkdir -p $(TOP_WORK)/planned
	SLICE_ODB=$(TOP_SLICE_WORK)/results/asap7/cr_slice/base/2_floorplan.odb \
	ABSTRACT_LEF=$(TOP_WORK)/planned/cr_slice.lef \
	openroad -exit -no_init -threads 4 flow/sarabande_cr/planned_abstract.tcl > $(TOP_WORK)/planned/abstract.log 2>&1 \
	  || (tail -20 $(TOP_WORK)/planned/abstract.log; exit 1)

# Views of the placed slice, for the top to place against before the slice
# flow writes its final views. Give them with TOP_SLICE_VIEWS=build/sarabande_cr/slice_views.
TOP_LIB_DIR = $(CURDIR)/build/platform/asap7/lib/NLDM
TOP_VIEW_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(TOP_LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(TOP_LIB_DIR)/fakeregfile_32x46.lib $(TOP_LIB_DIR)/fakeram7_128x64.lib

top-slice-views:
	mkdir -p $(TOP_WORK)/slice_views
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(TOP_WORK)/slice_views PLATFORM_DIR=$(CURDIR)/build/platform/asap7 \
	  VIEW_LIBS="$$(if [ $$corner = slow ]; then echo '$(call TOP_VIEW_LIBS,SS)'; else echo '$(call TOP_VIEW_LIBS,FF)'; fi)" \
	  SLICE_ODB=$(TOP_SLICE_WORK)/results/asap7/cr_slice/base/3_place.odb \
	  SLICE_SDC=$(CURDIR)/flow/cr_slice/cr_slice.sdc \
	  openroad -exit -no_init -threads 4 flow/sarabande_cr/slice_views.tcl > $(TOP_WORK)/slice_views/$$corner.log 2>&1 \
	    || { tail -20 $(TOP_WORK)/slice_views/$$corner.log; exit 1; }; \
	done

# Bumps of one rail per slice pitch, pad side and spacing of the feed points, in um
TOP_BUMPS = --per-slice 4 --pad 16 --step 4

top-bumps:
	openroad -python -exit -no_init -threads 4 flow/sarabande_cr/bumps.py $(TOP_RESULTS)/2_floorplan.odb \
	  $(TOP_SLICE_WORK)/results/asap7/cr_slice/base/2_floorplan.odb $(TOP_BUMPS) --output flow/sarabande_cr/bumps.toml

top-picture:
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE=$(TOP_WORK)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 4 flow/sarabande_cr/picture.tcl > $(TOP_WORK)/picture.log 2>&1

top-check-floorplan:
	openroad -python -exit -no_init -threads 4 scripts/check_floorplan.py \
	  --top $(TOP_RESULTS)/3_place.odb --top-config flow/sarabande_cr/config.mk \
	  --slice $(TOP_SLICE_WORK)/results/asap7/cr_slice/base/3_place.odb --slice-config flow/cr_slice/config.mk
