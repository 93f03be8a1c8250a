# Sarabande-CR build: model, simulation, implementation and sign-off.

NUM_CORES ?= 6
export NUM_CORES

.PHONY: all check
all: check

# The checks of every landing: model, cases, bench, the slice through
# placement and the early sign-off of both levels.
check:
	bash scripts/check.sh

-include flow/platform/rules.mk
-include flow/cr_slice/rules.mk
-include flow/sarabande_cr/rules.mk
-include flow/checks.mk
-include flow/signoff.mk
-include flow/views.mk
-include model/rules.mk
-include tb/rules.mk
