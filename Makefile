# Sarabande-CR build: model, simulation, implementation and sign-off.

NUM_CORES ?= 6
export NUM_CORES

.PHONY: all
all: check

-include flow/platform/rules.mk
-include flow/cr_slice/rules.mk
-include flow/sarabande_cr/rules.mk
-include model/rules.mk
-include tb/rules.mk
