TOP_WORK = $(CURDIR)/build/sarabande_cr
TOP_RESULTS = $(TOP_WORK)/results/asap7/sarabande_cr/base
TOP_SLICE_WORK = $(CURDIR)/build/cr_slice
TOP_SLICE_LEF ?= $(TOP_SLICE_WORK)/views/cr_slice.lef

# The platform makefile overwrites DONT_USE_CELLS, so the list goes on the
# command line. DFFHQx4 has no scan twin, and SDFH stays free for resizing.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/sarabande_cr/config.mk \
	WORK_HOME=$(TOP_WORK) \
	SLICE_LEF=$(TOP_SLICE_LEF) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-planned-abstract top-check-floorplan

top-synth: platform
	mkdir -p $(TOP_WORK)
	$(TOP_ORFS) synth > $(TOP_WORK)/synth.log 2>&1 || (tail -30 $(TOP_WORK)/synth.log; exit 1)

top-floorplan: top-synth
	$(TOP_ORFS) floorplan > $(TOP_WORK)/floorplan.log 2>&1 || (tail -30 $(TOP_WORK)/floorplan.log; exit 1)

top-place: top-floorplan
	$(TOP_ORFS) place > $(TOP_WORK)/place.log 2>&1 || (tail -30 $(TOP_WORK)/place.log; exit 1)

# Until the slice has a placed abstract, one is written from its floorplan.
# Give it to the top with TOP_SLICE_LEF=build/sarabande_cr/planned/cr_slice.lef.
top-planned-abstract:
	mkdir -p $(TOP_WORK)/planned
	SLICE_ODB=$(TOP_SLICE_WORK)/results/asap7/cr_slice/base/2_floorplan.odb \
	ABSTRACT_LEF=$(TOP_WORK)/planned/cr_slice.lef \
	openroad -exit -no_init -threads 4 flow/sarabande_cr/planned_abstract.tcl > $(TOP_WORK)/planned/abstract.log 2>&1 \
	  || (tail -20 $(TOP_WORK)/planned/abstract.log; exit 1)

top-check-floorplan:
	openroad -python -exit -no_init -threads 4 scripts/check_floorplan.py \
	  --top $(TOP_RESULTS)/3_place.odb --top-config flow/sarabande_cr/config.mk \
	  --slice $(TOP_SLICE_WORK)/results/asap7/cr_slice/base/3_place.odb --slice-config flow/cr_slice/config.mk
