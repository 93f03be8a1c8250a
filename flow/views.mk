# HAND-OFF VIEWS AND RELEASE
#
# make slice-handoff   the slice's timing models and abstract with a header
#                      naming this target; views/cr_slice/ holds committed
#                      copies, which sign-off holds equal ([[rebuilt]])
# make views           every view of both levels from the final (ECO, hold round)
#                      databases and sign-off's extraction, under build/views
# make release         the release folder and manifest (scripts/release.py)

HANDOFF_SLICE = build/handoff/cr_slice
HANDOFF_SLICE_FILES = build/cr_slice/views/cr_slice.lef \
  $(foreach corner,slow typical fast,build/cr_slice/views/cr_slice_$(corner).lib)

.PHONY: slice-handoff slice-handoff-commit top-write-views views release

slice-handoff: slice-views
	python3 scripts/handoff_header.py --target "make slice-handoff" --out $(HANDOFF_SLICE) $(HANDOFF_SLICE_FILES)

# Renews the committed copies after the slice's views have changed
slice-handoff-commit: slice-handoff
	mkdir -p views/cr_slice
	cp $(HANDOFF_SLICE)/* views/cr_slice/

# TOP TIMING MODELS AND ABSTRACT
# One ORFS session a corner on the final (hold round) variant, with sign-off's SPEF of the
# corner. The ORFS run target does not pass on the exit code, so each view is
# removed first and must exist afterwards.
VIEWS = build/views
TOP_VIEWS = $(VIEWS)/sarabande_cr
SLICE_HANDOFF_VIEWS = $(VIEWS)/cr_slice
VIEW_CORNERS = slow:SS typical:TT fast:FF
TOP_SIGNOFF_DIR = build/signoff/sarabande_cr
SLICE_SIGNOFF_DIR = build/signoff/cr_slice

top-write-views: $(TOP_SLICE_VIEWS)/cr_slice_typical.lib
	mkdir -p $(TOP_VIEWS)
	rm -f $(TOP_VIEWS)/sarabande_cr_*.lib $(TOP_VIEWS)/sarabande_cr.lef
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; spef=$${pair##*:}; \
	  $(TOP_ECO_ORFS) FLOW_VARIANT=eco_hold run RUN_SCRIPT=$(TOP_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(CURDIR)/$(TOP_VIEWS) VIEW_SPEF=$(CURDIR)/$(TOP_SIGNOFF_DIR)/parasitics/$$spef.spef \
	    VIEW_SLICE_TYPICAL_LIB=$(TOP_SLICE_VIEWS)/cr_slice_typical.lib > /dev/null; \
	  test -s $(TOP_VIEWS)/sarabande_cr_$$corner.lib || { tail -20 $(TOP_FINAL_LOGS)/7_views_$$corner.log; exit 1; }; \
	done
	test -s $(TOP_VIEWS)/sarabande_cr.lef

# EVERY VIEW
# Both levels' sign-off must have read the final databases that the build
# holds now. The netlists with and without supply pins, the SPEF of each
# corner and the SDC of each mode are those that sign-off wrote and read.
views: slice-handoff
	python3 scripts/check_current.py \
	  --record build/cr_slice/results/asap7/cr_slice/eco/6_final.odb $(SLICE_SIGNOFF_DIR)/report.json \
	  --record $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_SIGNOFF_DIR)/report.json
	$(MAKE) --no-print-directory top-write-views
	mkdir -p $(SLICE_HANDOFF_VIEWS)
	set -e; for level in cr_slice sarabande_cr; do \
	  out=$(VIEWS)/$$level; signoff_dir=build/signoff/$$level; \
	  final=build/cr_slice/results/asap7/cr_slice/eco; test $$level = cr_slice || final=$(TOP_FINAL_RESULTS); \
	  cp $$final/6_final.gds $$out/$$level.gds; \
	  cp $$signoff_dir/layout/final.v $$out/$$level.v; \
	  cp $$signoff_dir/layout/final.pg.v $$out/$$level.pg.v; \
	  for corner in SS TT FF; do \
	    cp $$signoff_dir/parasitics/$$corner.spef $$out/$${level}_$$corner.spef; \
	    for mode in func shift; do \
	      cp $$signoff_dir/timing/$$mode/$$corner/effective.sdc $$out/$${level}_$${mode}_$$corner.sdc; \
	    done; \
	  done; \
	done
	cp $(HANDOFF_SLICE)/* $(SLICE_HANDOFF_VIEWS)/
	ls -l $(SLICE_HANDOFF_VIEWS) $(TOP_VIEWS)

# RELEASE
# Refuses a dirty tree, collects the views and both levels' verdicts with the
# project's own checks (the results that make signoff wrote), and writes the
# manifest. RELEASE names the folder under build/release.
RELEASE ?= 1.0

release:
	python3 scripts/release.py --version $(RELEASE) --views $(VIEWS) --out build/release/sarabande_cr-$(RELEASE) \
	  --checks $(SIGNOFF_LOGS)/results.txt
