# PROJECT CHECKS
# Targets of the specification that signoff does not measure. Each reads its
# inputs from the variables below and writes under build/checks.
CHECK_OUT = build/checks
CHECK_SLICE_RESULTS = build/cr_slice/results/asap7/cr_slice/base
CHECK_TOP_RESULTS = build/sarabande_cr/results/asap7/sarabande_cr/base

.PHONY: check-four-state

# FOUR-STATE RESET
check-four-state:
	python3 scripts/sim_four_state.py --out $(CHECK_OUT)/four_state
