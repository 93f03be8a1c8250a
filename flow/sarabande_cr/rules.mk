TOP_WORK = $(CURDIR)/build/sarabande_cr
TOP_RESULTS = $(TOP_WORK)/results/asap7/sarabande_cr/base
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/sarabande_cr/eco
TOP_ECO_LOGS = $(TOP_WORK)/logs/asap7/sarabande_cr/eco
TOP_ECO_REPORTS = $(TOP_WORK)/reports/asap7/sarabande_cr/eco
# The hold round's database is the top's final one (eco_hold.tcl)
TOP_HOLD_RESULTS = $(TOP_WORK)/results/asap7/sarabande_cr/eco_hold
TOP_HOLD_LOGS = $(TOP_WORK)/logs/asap7/sarabande_cr/eco_hold
TOP_FINAL_RESULTS = $(TOP_HOLD_RESULTS)
TOP_FINAL_LOGS = $(TOP_HOLD_LOGS)
TOP_SLICE_WORK = $(CURDIR)/build/cr_slice
# The top reads the committed slice views (views/cr_slice) without their
# header, so that its flow can run beside the slice's. Sign-off's rebuilt
# check holds them equal to the slice's rebuilt views, so a change that moves
# the slice's views is built and committed first (make slice-handoff-commit).
TOP_COMMITTED_VIEWS = $(CURDIR)/build/sarabande_cr/committed_views
TOP_SLICE_VIEWS ?= $(TOP_COMMITTED_VIEWS)
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/cr_slice.lef
TOP_SLICE_GDS ?= $(TOP_SLICE_WORK)/results/asap7/cr_slice/eco/6_final.gds
# The top routes against a copy of the abstract whose M6 obstruction is a
# blockage of the top instead (route_abstract.py says why)
TOP_ROUTE_ABSTRACT = $(TOP_WORK)/route_abstract
TOP_ROUTE_LEF = $(TOP_ROUTE_ABSTRACT)/cr_slice.lef
TOP_ROUTE_OBSTRUCTIONS = $(TOP_ROUTE_ABSTRACT)/cr_slice_obstructions.tcl

# The platform makefile overwrites DONT_USE_CELLS, so the list goes on the
# command line. DFFHQx4 has no scan twin, and SDFH stays free for resizing.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Threads of each top stage; detailed routing may be given more
TOP_CORES ?= 4

# The flow reads copies of the slice's Liberty views without their input
# slew limits from floorplan to finish, and the ECO the views as written
# (flow_views.py says why).
TOP_FLOW_VIEWS = $(TOP_WORK)/slice_flow_views
TOP_SLICE_LIBS = $(TOP_SLICE_VIEWS)/cr_slice_slow.lib $(TOP_SLICE_VIEWS)/cr_slice_fast.lib
TOP_FLOW_LIBS = $(patsubst $(TOP_SLICE_VIEWS)/%,$(TOP_FLOW_VIEWS)/%,$(TOP_SLICE_LIBS))

TOP_ORFS_COMMON = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/sarabande_cr/config.mk \
	WORK_HOME=$(TOP_WORK) \
	SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	SLICE_LEF=$(TOP_SLICE_LEF) \
	SLICE_ROUTE_LEF=$(TOP_ROUTE_LEF) \
	TOP_SLICE_OBSTRUCTIONS=$(TOP_ROUTE_OBSTRUCTIONS) \
	SLICE_GDS=$(TOP_SLICE_GDS) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_ORFS = $(TOP_ORFS_COMMON) SLICE_LIB_SLOW=$(TOP_FLOW_VIEWS)/cr_slice_slow.lib SLICE_LIB_FAST=$(TOP_FLOW_VIEWS)/cr_slice_fast.lib
TOP_ECO_ORFS = $(TOP_ORFS_COMMON)

# STAGE INPUTS
# Every stage reads the configuration, the SDC and the platform copy. The
# slice views enter from the floorplan on, because synthesis treats the slice
# as a black box and must run before the slice has views. The slice Liberty
# is optional, as in config.mk, so a corner view that appears or goes away
# reruns the stage. A hook script counts for the stage whose ORFS step
# sources it, together with the files that it sources in turn.
TOP_FLOW = $(CURDIR)/flow/sarabande_cr
TOP_INPUTS = $(TOP_FLOW)/config.mk $(TOP_FLOW)/sarabande_cr.sdc $(PLATFORM_COPY)/WITHDRAWN.txt \
  $(CURDIR)/flow/platform/copy_platform.py
TOP_SETTINGS = DONT_USE_CELLS=$(TOP_DONT_USE) FLOW_HOME=$(FLOW_HOME)
TOP_VIEW_INPUTS = $(TOP_SLICE_LEF) $(TOP_ROUTE_LEF) $(TOP_ROUTE_OBSTRUCTIONS) \
  $(TOP_FLOW)/route_abstract.py $(TOP_FLOW_LIBS) $(TOP_FLOW)/flow_views.py

TOP_synth_INPUTS = $(or $(filter %.sv %.v,$(shell MAKEFLAGS= $(TOP_ORFS) print-VERILOG_FILES 2>/dev/null)), \
  $(error ORFS gave no VERILOG_FILES for sarabande_cr)) $(TOP_FLOW)/synth_blackbox.tcl
TOP_floorplan_INPUTS = $(TOP_VIEW_INPUTS) $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
  $(addprefix $(TOP_FLOW)/,outline.py slices.tcl pins.tcl pdn.tcl slice_blockages.tcl) $(CURDIR)/flow/cr_slice/scan_swap.tcl
TOP_place_INPUTS = $(TOP_VIEW_INPUTS) $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
  $(addprefix $(TOP_FLOW)/,place_setup.tcl middle_channel.tcl strip_registers.tcl \
  place_finish.tcl scan_stitch.tcl place_repair.tcl)
TOP_cts_INPUTS = $(TOP_VIEW_INPUTS) $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
  $(addprefix $(TOP_FLOW)/,pre_cts.tcl post_cts.tcl clock_summary.tcl clock_balance.tcl clock_taps.tcl) \
  $(CURDIR)/flow/clock_sizing.tcl
TOP_grt_INPUTS = $(TOP_VIEW_INPUTS) $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc
TOP_route_INPUTS = $(TOP_VIEW_INPUTS) $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/route.guide
TOP_finish_INPUTS = $(TOP_VIEW_INPUTS) $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
  $(TOP_FLOW)/final_report_rc.tcl $(TOP_SLICE_GDS)
TOP_eco_INPUTS = $(TOP_VIEW_INPUTS) $(TOP_SLICE_LIBS) $(addprefix $(TOP_RESULTS)/6_final.,odb sdc spef) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_finish.tcl $(TOP_FLOW)/eco_common.tcl $(TOP_FLOW)/spef_pin_move.py $(TOP_FLOW)/clock_taps.tcl $(TOP_FLOW)/clock_copies.tcl \
  $(TOP_WORK)/reports/asap7/sarabande_cr/base/5_route_drc.rpt \
  $(TOP_FLOW)/final_report_rc.tcl $(TOP_SLICE_GDS)
TOP_hold_INPUTS = $(TOP_VIEW_INPUTS) $(TOP_SLICE_LIBS) $(addprefix $(TOP_ECO_RESULTS)/6_final.,odb sdc spef) \
  $(TOP_FLOW)/eco_hold.tcl $(TOP_FLOW)/eco_common.tcl $(TOP_FLOW)/clock_taps.tcl $(TOP_FLOW)/clock_copies.tcl $(TOP_ECO_REPORTS)/6_eco_finish_route_drc.rpt \
  $(TOP_FLOW)/final_report_rc.tcl $(TOP_SLICE_GDS)

# STAGE RESULTS
# A rerun removes the stage's own files and those of every later stage.
# Synthesis stops at the netlist, so 1_synth.odb, which is built with the
# slice LEF, is the floorplan's. 1_synth.sdc is not, because synthesis writes
# a first copy of it, and a first floorplan would refuse that copy as a
# result without a stamp.
TOP_synth_RESULTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
TOP_floorplan_RESULTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc
TOP_place_RESULTS = $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc
TOP_cts_RESULTS = $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc
TOP_grt_RESULTS = $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/route.guide
TOP_route_RESULTS = $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc
TOP_finish_RESULTS = $(addprefix $(TOP_RESULTS)/6_final.,odb v sdc def spef gds)
TOP_eco_RESULTS = $(addprefix $(TOP_ECO_RESULTS)/6_final.,odb v sdc def spef gds)
TOP_hold_RESULTS = $(addprefix $(TOP_HOLD_RESULTS)/6_final.,odb v sdc def spef gds)

TOP_hold_CLEAN = $(TOP_HOLD_RESULTS)/6_*
TOP_eco_CLEAN = $(TOP_ECO_RESULTS)/6_* $(TOP_hold_CLEAN)
TOP_finish_CLEAN = $(TOP_RESULTS)/6_* $(TOP_eco_CLEAN)
TOP_route_CLEAN = $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_finish_CLEAN)
TOP_grt_CLEAN = $(TOP_RESULTS)/5_1_* $(TOP_RESULTS)/route.guide $(TOP_route_CLEAN)
TOP_cts_CLEAN = $(TOP_RESULTS)/4_* $(TOP_grt_CLEAN)
TOP_place_CLEAN = $(TOP_RESULTS)/3_* $(TOP_cts_CLEAN)
TOP_floorplan_CLEAN = $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/2_* $(TOP_place_CLEAN)
TOP_synth_CLEAN = $(TOP_RESULTS)/1_* $(TOP_RESULTS)/mem*.json $(TOP_RESULTS)/clock_period.txt $(TOP_floorplan_CLEAN)

.PHONY: top-route-abstract top-flow-views top-route-probe top-synth top-floorplan top-place top-cts top-grt top-route top-gds top-eco top-write-eco top-hold top-write-hold top-planned-abstract top-slice-views top-bumps top-picture top-check-floorplan

top-synth: platform
	mkdir -p $(TOP_WORK)
	$(call stage,TOP,synth,$(MAKE) --no-print-directory top-orfs-synth)

top-floorplan: top-synth top-route-abstract top-flow-views
	$(call stage,TOP,floorplan,$(MAKE) --no-print-directory top-orfs-floorplan)

top-place: top-floorplan
	$(call stage,TOP,place,$(MAKE) --no-print-directory top-orfs-place)

top-cts: top-place
	$(call stage,TOP,cts,$(MAKE) --no-print-directory top-orfs-cts)

top-grt: top-cts
	$(call stage,TOP,grt,$(MAKE) --no-print-directory top-orfs-grt)

top-route: top-grt
	$(call stage,TOP,route,$(MAKE) --no-print-directory top-orfs-route)

top-gds: top-route
	$(call stage,TOP,finish,$(MAKE) --no-print-directory top-orfs-finish)
	python3 scripts/check_withdrawn.py $(TOP_RESULTS)/6_final.odb

top-eco: top-gds
	$(call stage,TOP,eco,$(MAKE) --no-print-directory top-write-eco)
	python3 scripts/check_withdrawn.py $(TOP_ECO_RESULTS)/6_final.odb

top-hold: top-eco
	$(call stage,TOP,hold,$(MAKE) --no-print-directory top-write-hold)
	python3 scripts/check_withdrawn.py $(TOP_HOLD_RESULTS)/6_final.odb

.SECONDARY: $(addprefix $(TOP_COMMITTED_VIEWS)/,cr_slice.lef cr_slice_slow.lib cr_slice_typical.lib cr_slice_fast.lib)
$(TOP_COMMITTED_VIEWS)/%: $(CURDIR)/views/cr_slice/% scripts/handoff_header.py
	python3 scripts/handoff_header.py --strip --out $(TOP_COMMITTED_VIEWS) $<

# The flow's copies of the slice views are written whenever a view or the
# script changes; the stages that read them go by their content.
top-flow-views: $(TOP_FLOW_LIBS)

$(TOP_FLOW_VIEWS)/%.lib: $(TOP_SLICE_VIEWS)/%.lib $(TOP_FLOW)/flow_views.py
	mkdir -p $(TOP_FLOW_VIEWS)
	python3 $(TOP_FLOW)/flow_views.py $< $@

# The routing copy is written whenever the abstract or the script changes;
# the stages that read it go by its content.
top-route-abstract: $(TOP_ROUTE_LEF)

$(TOP_ROUTE_LEF) $(TOP_ROUTE_OBSTRUCTIONS) &: $(TOP_SLICE_LEF) $(TOP_FLOW)/route_abstract.py
	mkdir -p $(TOP_ROUTE_ABSTRACT)
	python3 $(TOP_FLOW)/route_abstract.py $(TOP_SLICE_LEF) --layers M6 --lef $(TOP_ROUTE_LEF) --tcl $(TOP_ROUTE_OBSTRUCTIONS)

# Probe of global routing over a slice (route_probe.tcl) on the floorplan,
# with the abstract as written and with its routing copy, by either router
TOP_PROBE = $(TOP_WORK)/route_probe
TOP_PROBE_RUN = PROBE_DEF=$(TOP_PROBE)/floorplan.def PLATFORM_DIR=$(PLATFORM_COPY) \
	openroad -exit -no_init -threads 2 $(TOP_FLOW)/route_probe.tcl

top-route-probe: top-route-abstract
	mkdir -p $(TOP_PROBE)
	echo 'read_db $(TOP_RESULTS)/2_floorplan.odb; write_def $(TOP_PROBE)/floorplan.def' | tr ';' '\n' > $(TOP_PROBE)/write_def.tcl
	openroad -exit -no_init $(TOP_PROBE)/write_def.tcl > $(TOP_PROBE)/write_def.log 2>&1
	set -e; for run in "abstract fastroute $(TOP_SLICE_LEF) -" "abstract cugr $(TOP_SLICE_LEF) -" \
	    "no_m6 fastroute $(TOP_ROUTE_LEF) -" "blockages fastroute $(TOP_ROUTE_LEF) $(TOP_ROUTE_OBSTRUCTIONS)"; do \
	  set -- $$run; \
	  PROBE_LEF=$$3 PROBE_BLOCKAGES=$$(test "$$4" = - || echo $$4) PROBE_ROUTER=$$2 $(TOP_PROBE_RUN) > $(TOP_PROBE)/$$1_$$2.log 2>&1 \
	    || { tail -20 $(TOP_PROBE)/$$1_$$2.log; exit 1; }; \
	  echo "$$1 $$2: $$(grep -h 'GRT-0018' $(TOP_PROBE)/$$1_$$2.log | sed 's/.*Total //'), $$(grep -h 'guides by layer' $(TOP_PROBE)/$$1_$$2.log | sed 's/.*: //')"; \
	done

# ECO ON THE ROUTED TOP
# eco.tcl patches the base variant's final database into 6_1_fill of the eco
# variant, which the flow's report step extracts into 6_final (6_1_fill is
# kept as 6_0_eco). eco_finish.tcl repairs that once more from its
# extraction into a new 6_1_fill, and the flow's own report and GDS steps
# take it from there.
# Each script writes its database last, so a missing one shows the end of
# its log.
top-write-eco:
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $(TOP_ECO_RESULTS)/6_*
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null; \
	  test -s $(TOP_ECO_RESULTS)/6_1_fill.odb || { tail -20 $(TOP_ECO_LOGS)/6_0_eco.log; exit 1; }
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco do-6_report > /dev/null || { tail -20 $(TOP_ECO_LOGS)/6_report.log; exit 1; }
	mv $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_0_eco.odb
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish > /dev/null; \
	  test -s $(TOP_ECO_RESULTS)/6_1_fill.odb || { tail -20 $(TOP_ECO_LOGS)/6_0_eco_finish.log; exit 1; }
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco do-6_report > /dev/null || { tail -20 $(TOP_ECO_LOGS)/6_report.log; exit 1; }
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco do-gds > /dev/null || { tail -20 $(TOP_ECO_LOGS)/6_1_merge.log; exit 1; }
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc

# eco_hold.tcl repairs hold on the second round's final database and the
# flow's extraction of it, into 6_1_fill of the eco_hold variant; the flow's
# report and GDS steps take it from there.
top-write-hold:
	mkdir -p $(TOP_HOLD_RESULTS)
	rm -f $(TOP_HOLD_RESULTS)/6_*
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco_hold TOP_ECO_FINAL=$(TOP_ECO_RESULTS) TOP_ECO_REPORTS=$(TOP_ECO_REPORTS) \
	  run RUN_SCRIPT=$(TOP_FLOW)/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold > /dev/null; \
	  test -s $(TOP_HOLD_RESULTS)/6_1_fill.odb || { tail -20 $(TOP_HOLD_LOGS)/6_0_eco_hold.log; exit 1; }
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco_hold do-6_report > /dev/null || { tail -20 $(TOP_HOLD_LOGS)/6_report.log; exit 1; }
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco_hold do-gds > /dev/null || { tail -20 $(TOP_HOLD_LOGS)/6_1_merge.log; exit 1; }
	cp $(TOP_HOLD_RESULTS)/6_1_fill.sdc $(TOP_HOLD_RESULTS)/6_final.sdc

# ORFS runs one level down, so the stamp's lines reach the terminal and the
# log of a stage is written only when the stage runs. Under make -n this
# prints the ORFS command. The stage's inputs are old files to ORFS.
TOP_synth_TARGET = $(TOP_RESULTS)/1_2_yosys.v

top-orfs-%:
	$(TOP_ORFS) $(addprefix -o ,$(TOP_INPUTS) $(TOP_$*_INPUTS)) $(or $(TOP_$*_TARGET),$*) \
	  > $(TOP_WORK)/$*.log 2>&1 || (tail -30 $(TOP_WORK)/$*.log; exit 1)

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

# The picture is taken from the final database once it exists, else from
# the placed one.
TOP_PICTURE_ODB = $(firstword $(wildcard $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb) $(TOP_RESULTS)/3_place.odb)
TOP_PICTURE_STAGE = $(basename $(notdir $(TOP_PICTURE_ODB)))

top-picture:
	PICTURE_ODB=$(TOP_PICTURE_ODB) PICTURE=$(TOP_WORK)/$(TOP_PICTURE_STAGE).png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 4 flow/sarabande_cr/picture.tcl > $(TOP_WORK)/picture.log 2>&1

top-check-floorplan:
	openroad -python -exit -no_init -threads 4 scripts/check_floorplan.py \
	  --top $(TOP_RESULTS)/3_place.odb --top-config flow/sarabande_cr/config.mk \
	  --slice $(TOP_SLICE_WORK)/results/asap7/cr_slice/base/3_place.odb --slice-config flow/cr_slice/config.mk
