TB_BUILD := build/tb
TB_SIM := $(TB_BUILD)/obj/Vsarabande_cr_tb
TB_PERIOD_NS ?= 0.9412
TB_PLUSARGS ?=

# File lists come from design.json and the macro models from the sign-off
# configuration, so the bench is built here as sign-off builds it.
TB_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
TB_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
TB_RUNS = $(shell python3 -c 'import json; print(" ".join(p.split()[0].split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
TB_MODEL_FILES = $(shell python3 -c 'import tomllib; print(" ".join(f for m in tomllib.load(open("signoff/sarabande_cr.toml", "rb")).get("macro", []) for f in m.get("model", [])))' 2>/dev/null)

# The kit's clock-gate model is built on a UDP that Verilator cannot read,
# so a behavioral view of the cell is compiled in its place.
TB_CELL_FILES := tb/ICGx1_ASAP7_75t_R.sv

.PHONY: bench bench-build

bench-build:
	@test -n "$(TB_DESIGN_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
	  --top-module sarabande_cr_tb -Mdir $(TB_BUILD)/obj -o Vsarabande_cr_tb \
	  $(TB_DESIGN_FILES) $(TB_MODEL_FILES) $(TB_CELL_FILES) $(TB_BENCH_FILES) \
	  > $(TB_BUILD)/build.log 2>&1 || { grep -m 20 '%Error' $(TB_BUILD)/build.log; exit 1; }

# Every run must end with BENCH PASS. A failing run does not stop the others.
bench: bench-build
	@passed=0; failed=0; start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  $(TB_SIM) +test=$$run $(TB_PLUSARGS) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$$run.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(TB_BUILD)/$$run.log | tail -1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "PASS $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run"; grep -m 5 -E '^ERROR|^BENCH FAIL|%Error' $(TB_BUILD)/$$run.log; \
	  fi; \
	done; \
	echo "bench time $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-%: bench-build
	$(TB_SIM) +test=$* $(TB_PLUSARGS) +period_ns=$(TB_PERIOD_NS) | tee $(TB_BUILD)/$*.log
	@[ "$$(grep -v '^- ' $(TB_BUILD)/$*.log | tail -1)" = "BENCH PASS" ]
