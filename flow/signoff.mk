# STAGE STAMPS
# A stage reruns when the content of one of its inputs changes, never for a
# date alone. A level names, for each stage, LEVEL_stage_INPUTS, _RESULTS and
# _CLEAN, and LEVEL_INPUTS and LEVEL_SETTINGS for all its stages. The inputs
# are also given to ORFS as old files (-o), because ORFS would otherwise redo
# a stage, or an earlier one, for a newer date.
#   $(call stage,LEVEL,STAGE,COMMAND)
#   $(call orfs_stage,LEVEL,STAGE[,ORFS TARGET])
# STAGE_ADOPT=1 records results that were built without a stamp.
# The leading + runs the stamp under make -n too, where it reports and removes nothing.
stage = +@python3 scripts/stage_stamp.py --stamp $($(1)_WORK)/stamps/$(2) \
  --inputs $($(1)_INPUTS) $($(1)_$(2)_INPUTS) --settings '$($(1)_SETTINGS)' \
  --results $($(1)_$(2)_RESULTS) --clean $($(1)_$(2)_CLEAN) $(if $(STAGE_ADOPT),--adopt) -- $(3)
orfs_stage = $(call stage,$(1),$(2),$($(1)_ORFS) $(addprefix -o ,$($(1)_INPUTS) $($(1)_$(2)_INPUTS)) $(or $(3),$(2)))

# FULL SIGN-OFF
# Every step runs whatever failed before it, so one run lists all the work
# left. Each step's verdict goes to results.txt, which make release reads. A
# level is signed off only by SIGNOFF PASS, and signoff exits 0 for OPEN and
# PARTIAL too, so its last line decides.
#
# The top's flow reads the committed slice views, so the slice's flow and
# sign-off run beside the top's stages up to detailed routing. The slice
# takes SIGNOFF_SLICE_CORES threads, the count that built the committed
# views, so that its rebuilt views repeat them whatever SIGNOFF_CORES is.
# The top takes SIGNOFF_CORES as well: its stages before detailed routing
# (synthesis, placement, clock tree, global routing) run mostly on one
# thread, and the slice is done before the top's detailed routing starts.
# The top's ECO and hold rounds need the slice's GDS and
# take every core after that. The own checks read only the final databases
# and sign-off's reports, and none reads another's results, so they run side
# by side once sign-off is done (each takes at most 4 threads).
SIGNOFF_CORES = 4
SIGNOFF_SLICE_CORES = 8
SIGNOFF_SIDE_CORES = $(SIGNOFF_CORES)
SIGNOFF_LOGS = build/signoff/make
SIGNOFF_SLICE_STEPS = slice-views slice-handoff signoff-slice
SIGNOFF_SIDE_STEPS = top-route
SIGNOFF_TOP_STEPS = top-hold signoff-top
SIGNOFF_CHECKS = check-four-state check-slvt check-ir-sum check-scan-shift check-clock-tree check-flat-timing \
  check-idle-power check-floorplan check-withdrawn

.PHONY: signoff signoff-slice signoff-top

# $(call signoff_steps,STEPS,CORES) runs steps in order, one verdict file each
signoff_steps = for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step NUM_CORES=$(2) TOP_CORES=$(2) SIGNOFF_CORES=$(2) \
	      > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
	    echo "PASS  $$step ($$(( $$(date +%s) - start )) s)" > $(SIGNOFF_LOGS)/$$step.verdict; \
	  else \
	    echo "FAIL  $$step ($$(( $$(date +%s) - start )) s), see $(SIGNOFF_LOGS)/$$step.log" > $(SIGNOFF_LOGS)/$$step.verdict; \
	  fi; \
	  cat $(SIGNOFF_LOGS)/$$step.verdict; \
	done

# Both levels' flows read the platform copy, so it is made before they start
# side by side: two copies made at once write the same folder.
signoff:
	@mkdir -p $(SIGNOFF_LOGS); \
	rm -f $(SIGNOFF_LOGS)/results.txt $(SIGNOFF_LOGS)/*.verdict; \
	$(MAKE) --no-print-directory platform > $(SIGNOFF_LOGS)/platform.log 2>&1 || \
	  { echo "FAIL  platform, see $(SIGNOFF_LOGS)/platform.log"; exit 1; }; \
	( $(call signoff_steps,$(SIGNOFF_SLICE_STEPS),$(SIGNOFF_SLICE_CORES)) ) & \
	( $(call signoff_steps,$(SIGNOFF_SIDE_STEPS),$(SIGNOFF_SIDE_CORES)) ) & \
	wait; \
	$(call signoff_steps,$(SIGNOFF_TOP_STEPS),$(SIGNOFF_CORES)); \
	for step in $(SIGNOFF_CHECKS); do \
	  ( start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
	      echo "PASS  $$step ($$(( $$(date +%s) - start )) s)" > $(SIGNOFF_LOGS)/$$step.verdict; \
	    else \
	      echo "FAIL  $$step ($$(( $$(date +%s) - start )) s), see $(SIGNOFF_LOGS)/$$step.log" > $(SIGNOFF_LOGS)/$$step.verdict; \
	    fi ) & \
	done; \
	wait; \
	failed=""; \
	for step in $(SIGNOFF_SLICE_STEPS) $(SIGNOFF_SIDE_STEPS) $(SIGNOFF_TOP_STEPS) $(SIGNOFF_CHECKS); do \
	  if grep -q '^PASS' $(SIGNOFF_LOGS)/$$step.verdict 2>/dev/null; then \
	    echo "PASS $$step" >> $(SIGNOFF_LOGS)/results.txt; \
	  else \
	    failed="$$failed $$step"; \
	    echo "FAIL $$step" >> $(SIGNOFF_LOGS)/results.txt; \
	    cat $(SIGNOFF_LOGS)/$$step.verdict 2>/dev/null || echo "FAIL  $$step, no verdict"; \
	    grep -E '^(FAIL|SIGNOFF|stage )' $(SIGNOFF_LOGS)/$$step.log | tail -5 | sed 's/^/      /'; \
	  fi; \
	done; \
	for step in $(SIGNOFF_CHECKS); do cat $(SIGNOFF_LOGS)/$$step.verdict 2>/dev/null; done; \
	echo "failed:$${failed:- none}"; \
	test -z "$$failed"

signoff-slice:
	mkdir -p build/signoff
	signoff run signoff/cr_slice.toml -j $(SIGNOFF_CORES) --out build/signoff/cr_slice > build/signoff/cr_slice.log 2>&1; \
	  tail -1 build/signoff/cr_slice.log; \
	  tail -1 build/signoff/cr_slice.log | grep -q '^SIGNOFF PASS'

signoff-top:
	mkdir -p build/signoff
	signoff run signoff/sarabande_cr.toml -j $(SIGNOFF_CORES) --out build/signoff/sarabande_cr > build/signoff/sarabande_cr.log 2>&1; \
	  tail -1 build/signoff/sarabande_cr.log; \
	  tail -1 build/signoff/sarabande_cr.log | grep -q '^SIGNOFF PASS'
