# INPUTS
CHECK_OUT = build/checks
CHECK_SLICE_RESULTS = build/cr_slice/results/asap7/cr_slice/base
CHECK_SLICE_FINAL = build/cr_slice/results/asap7/cr_slice/eco/6_final.odb
CHECK_TOP_RESULTS = build/sarabande_cr/results/asap7/sarabande_cr/base
CHECK_TOP_FINAL = build/sarabande_cr/results/asap7/sarabande_cr/eco_hold

.PHONY: check-four-state check-slvt check-ir-sum check-scan-shift check-clock-tree check-flat-timing check-idle-power \
  check-floorplan check-withdrawn

# FOUR-STATE RESET
check-four-state:
	python3 scripts/sim_four_state.py --out $(CHECK_OUT)/four_state

# SLVT SHARE
# One netlist or database a level. Given the slice and the top, the top is
# also judged flat with every slice instance counted.
CHECK_SLVT_NETLISTS = $(CHECK_SLICE_FINAL) $(CHECK_TOP_FINAL)/6_final.odb

check-slvt:
	$(CHECK_CURRENT_SLICE_ODB)
	$(CHECK_CURRENT_TOP_ODB)
	python3 scripts/check_slvt.py $(or $(NETLIST),$(CHECK_SLVT_NETLISTS))

# IR DROP OVER THE LEVELS
# The top's report comes from CHECK_TOP_SIGNOFF, as in the other checks.
CHECK_IR_SLICE_REPORT = build/signoff/cr_slice/report.json
CHECK_IR_REPORTS = $(CHECK_IR_SLICE_REPORT) $(CHECK_TOP_SIGNOFF)/report.json

check-ir-sum:
	python3 scripts/check_current.py --record $(CHECK_SLICE_FINAL) $(CHECK_IR_SLICE_REPORT) \
	  --record $(CHECK_TOP_FINAL)/6_final.odb $(CHECK_TOP_SIGNOFF)/report.json
	python3 scripts/check_ir_sum.py $(CHECK_IR_REPORTS)

# SCAN SHIFT
# The chains are stitched after global placement, so a placed database
# (3_place.odb) can stand in for the routed one while the flow runs.
CHECK_SCAN_SLICE = $(CHECK_SLICE_FINAL)
CHECK_SCAN_TOP = $(CHECK_TOP_FINAL)/6_final.odb

check-scan-shift:
	$(CHECK_CURRENT_SLICE_ODB)
	$(CHECK_CURRENT_TOP_ODB)
	python3 scripts/sim_scan_shift.py --slice $(CHECK_SCAN_SLICE) --top $(CHECK_SCAN_TOP) --out $(CHECK_OUT)/scan --timeout 14400

# FLAT TIMING AND CLOCK TREE
# The top's netlist and SPEF are those that sign-off extracted from the final
# database, and every slice instance gets the netlist and SPEF of the slice
# views, which the top was built against. Each check first makes sure that
# these describe the databases that the build holds now: sign-off's report
# and the views' stamp must record the current final databases, and the
# files must be there and not older than them. Run make signoff-top first.
CHECK_SLICE_VIEWS = build/cr_slice/views
CHECK_SLICE_NETLIST = $(CHECK_SLICE_VIEWS)/cr_slice.v
CHECK_SLICE_SPEF = $(CHECK_SLICE_VIEWS)/cr_slice_{view}.spef
CHECK_TOP_SIGNOFF = build/signoff/sarabande_cr
CHECK_TOP_NETLIST = $(CHECK_TOP_SIGNOFF)/layout/final.v
CHECK_TOP_SPEF = $(CHECK_TOP_SIGNOFF)/parasitics/{corner}.spef
CHECK_CURRENT_SLICE = python3 scripts/check_current.py --record $(CHECK_SLICE_FINAL) build/cr_slice/stamps/views \
  --files $(CHECK_SLICE_NETLIST) $(foreach view,slow typical fast,$(subst {view},$(view),$(CHECK_SLICE_SPEF)))
CHECK_CURRENT_TOP = python3 scripts/check_current.py --record $(CHECK_TOP_FINAL)/6_final.odb $(CHECK_TOP_SIGNOFF)/report.json \
  --files $(CHECK_TOP_NETLIST) $(foreach corner,SS TT FF,$(subst {corner},$(corner),$(CHECK_TOP_SPEF)))
# The checks that read the final databases themselves need only find them
CHECK_CURRENT_SLICE_ODB = python3 scripts/check_current.py --files $(CHECK_SLICE_FINAL)
CHECK_CURRENT_TOP_ODB = python3 scripts/check_current.py --files $(CHECK_TOP_FINAL)/6_final.odb
CHECK_TOP_SDC = flow/sarabande_cr/sarabande_cr.sdc
CHECK_FLAT = python3 scripts/check_flat_sta.py --top-netlist $(CHECK_TOP_NETLIST) --top-spef '$(CHECK_TOP_SPEF)' \
  --slice-netlist $(CHECK_SLICE_NETLIST) --slice-spef '$(CHECK_SLICE_SPEF)' --sdc $(CHECK_TOP_SDC) --threads 4

check-clock-tree:
	$(CHECK_CURRENT_SLICE)
	$(CHECK_CURRENT_TOP)
	$(CHECK_FLAT) --check clock-tree --out $(CHECK_OUT)/clock_tree

check-flat-timing:
	$(CHECK_CURRENT_SLICE)
	$(CHECK_CURRENT_TOP)
	$(CHECK_FLAT) --check timing --out $(CHECK_OUT)/flat_timing

# IDLE POWER
# Power is taken at the typical corner, as sign-off takes it.
CHECK_SLICE_SPEF_TT = $(subst {view},typical,$(CHECK_SLICE_SPEF))
CHECK_TOP_SPEF_TT = $(subst {corner},TT,$(CHECK_TOP_SPEF))

check-idle-power:
	$(CHECK_CURRENT_SLICE)
	$(CHECK_CURRENT_TOP)
	python3 scripts/check_idle_power.py --slice $(CHECK_SLICE_NETLIST) --top $(CHECK_TOP_NETLIST) \
	  --slice-spef $(CHECK_SLICE_SPEF_TT) --top-spef $(CHECK_TOP_SPEF_TT) --threads 4 --out $(CHECK_OUT)/idle_power

# FLOORPLAN AND UTILIZATION OF THE ROUTED LEVELS
check-floorplan:
	$(CHECK_CURRENT_SLICE_ODB)
	$(CHECK_CURRENT_TOP_ODB)
	openroad -python -exit -no_init -threads 4 scripts/check_floorplan.py \
	  --slice $(CHECK_SLICE_FINAL) --slice-config flow/cr_slice/config.mk \
	  --top $(CHECK_TOP_FINAL)/6_final.odb --top-config flow/sarabande_cr/config.mk

# WITHDRAWN MACRO
check-withdrawn:
	python3 scripts/check_withdrawn.py $(addprefix $(CHECK_SLICE_RESULTS)/,1_2_yosys.v 3_place.odb) $(CHECK_SLICE_FINAL) \
	  $(CHECK_SLICE_NETLIST) $(addprefix $(CHECK_TOP_RESULTS)/,1_2_yosys.v 3_place.odb) $(CHECK_TOP_FINAL)/6_final.odb

# POWER BREAKDOWN
# Reads the window SAIF that check-idle-power leaves, so run that first.
# The SAIF must be there and not older than the final databases.
POWER_BREAKDOWN_SAIF = $(CHECK_OUT)/idle_power/workload_window.saif

.PHONY: power-breakdown

power-breakdown:
	$(CHECK_CURRENT_SLICE) $(POWER_BREAKDOWN_SAIF)
	$(CHECK_CURRENT_TOP) $(POWER_BREAKDOWN_SAIF)
	python3 scripts/power_breakdown.py --slice $(CHECK_SLICE_NETLIST) --top $(CHECK_TOP_NETLIST) \
	  --slice-spef $(CHECK_SLICE_SPEF_TT) --top-spef $(CHECK_TOP_SPEF_TT) --saif $(POWER_BREAKDOWN_SAIF) \
	  --sdc $(CHECK_TOP_SDC) --threads 4 --out $(CHECK_OUT)/power_breakdown

# CLOCK GATING ACTIVITY
# Simulates the RTL alone, so it needs nothing from the flow.
CHECK_GATING_MUTANTS = tests/cases/clock_gating_mutants

.PHONY: check-clock-gating check-clock-gating-mutants

check-clock-gating:
	python3 scripts/check_clock_gating.py --threads 2 --out $(CHECK_OUT)/clock_gating

check-clock-gating-mutants:
	python3 scripts/check_clock_gating.py --threads 2 --mutants $(CHECK_GATING_MUTANTS) --out $(CHECK_OUT)/clock_gating_mutants

# RESET WIDTH
# Simulates the RTL alone. The judged width is the specification's 16 cycles,
# and 15 is simulated and reported beside it.
RESET_WIDTH_CYCLES = 16
RESET_WIDTH_PROBE = 15

.PHONY: check-reset-width

check-reset-width:
	python3 scripts/sim_reset_width.py --cycles $(RESET_WIDTH_CYCLES) --probe $(RESET_WIDTH_PROBE) --jobs 2 \
	  --out $(CHECK_OUT)/reset_width

# SLICE BOUNDARY PATHS
# Every path through a slice pin, timed by the top through the slice views
# and flat, endpoint by endpoint. The view Liberty must be the one that the
# top's sign-off read, and sign-off's own endpoint slacks are the reference
# that the view session is held to.
BOUNDARY_SLICE_SIGNOFF = build/signoff/cr_slice
BOUNDARY_SLICE_NETLIST = $(BOUNDARY_SLICE_SIGNOFF)/layout/final.v
BOUNDARY_SLICE_SPEF = $(BOUNDARY_SLICE_SIGNOFF)/parasitics/{corner}.spef
BOUNDARY_SLICE_LIB = $(CHECK_SLICE_VIEWS)/cr_slice_{view}.lib
BOUNDARY_SIGNOFF_STA = $(CHECK_TOP_SIGNOFF)/timing/func/{corner}/sta.tsv

.PHONY: boundary-paths

boundary-paths:
	python3 scripts/check_current.py --record $(CHECK_SLICE_FINAL) $(BOUNDARY_SLICE_SIGNOFF)/report.json \
	  --files $(BOUNDARY_SLICE_NETLIST) $(foreach corner,SS FF,$(subst {corner},$(corner),$(BOUNDARY_SLICE_SPEF)))
	python3 scripts/check_current.py --record $(CHECK_TOP_FINAL)/6_final.odb $(CHECK_TOP_SIGNOFF)/report.json \
	  $(foreach view,slow fast,--record $(subst {view},$(view),$(BOUNDARY_SLICE_LIB)) $(CHECK_TOP_SIGNOFF)/report.json) \
	  --files $(CHECK_TOP_NETLIST) $(foreach corner,SS FF,$(subst {corner},$(corner),$(CHECK_TOP_SPEF) $(BOUNDARY_SIGNOFF_STA)))
	python3 scripts/boundary_paths.py --top-netlist $(CHECK_TOP_NETLIST) --top-spef '$(CHECK_TOP_SPEF)' \
	  --slice-netlist $(BOUNDARY_SLICE_NETLIST) --slice-spef '$(BOUNDARY_SLICE_SPEF)' --slice-lib '$(BOUNDARY_SLICE_LIB)' \
	  --signoff-sta '$(BOUNDARY_SIGNOFF_STA)' --sdc $(CHECK_TOP_SDC) --threads 4 --out $(CHECK_OUT)/boundary_paths
