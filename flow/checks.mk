# PROJECT CHECKS
# Targets of the specification that signoff does not measure. Each reads its
# inputs from the variables below and writes under build/checks.
CHECK_OUT = build/checks
CHECK_SLICE_RESULTS = build/cr_slice/results/asap7/cr_slice/base
CHECK_TOP_RESULTS = build/sarabande_cr/results/asap7/sarabande_cr/base

.PHONY: check-four-state check-slvt check-ir-sum

# FOUR-STATE RESET
check-four-state:
	python3 scripts/sim_four_state.py --out $(CHECK_OUT)/four_state

# SLVT SHARE
# One netlist or database a level. Given the slice and the top, the top is
# also judged flat with every slice instance counted.
CHECK_SLVT_NETLISTS = $(CHECK_SLICE_RESULTS)/6_final.odb $(CHECK_TOP_RESULTS)/6_final.odb

check-slvt:
	python3 scripts/check_slvt.py $(or $(NETLIST),$(CHECK_SLVT_NETLISTS))

# IR DROP OVER THE LEVELS
CHECK_IR_REPORTS = build/signoff/cr_slice/report.json build/signoff/sarabande_cr/report.json

check-ir-sum:
	python3 scripts/check_ir_sum.py $(CHECK_IR_REPORTS)
