#!/usr/bin/env bash
# Runs the checks that every landing must pass and prints one line per check.
#
# Three groups run side by side, since none reads another's results: the
# function checks of both levels (sign-off's bench, coverage and mutants),
# the slice through placement with its placed-database checks, and the top's
# synthesis with its early sign-off, followed by the RTL simulations of
# reset width and clock gating. Each group runs its steps in order and
# gets half of NUM_CORES, the top's synthesis the rest. One after another
# they took 31 minutes on a clean clone with 12 cores, most of it the slice
# placement (15 min) and the top's mutants (9 min).
set -u
cd "$(dirname "$0")/.."

log_dir=build/check
results=$log_dir/results
NUM_CORES=${NUM_CORES:-8}
HALF_CORES=$(( NUM_CORES / 2 > 0 ? NUM_CORES / 2 : 1 ))
mkdir -p "$log_dir"
rm -rf "$results"
mkdir -p "$results"

# Each step leaves a line in its own result file, in the group's order
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "$results/$name"
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
      tail -15 "$log_dir/$name.log" | sed 's/^/  /'
    } > "$results/$name"
  fi
  cat "$results/$name"
}

# signoff exits 0 for PASS, OPEN and PARTIAL and 1 for FAIL, so its own verdict decides
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/check/$name"
}

# MODEL, CASES AND PLATFORM
# The platform copy is shared by both levels, so it is made before the groups.
step model-test python3 -m model.test_model
cases_current() {
  rm -rf build/check/cases
  python3 -m model.gen_cases --out build/check/cases > /dev/null || return 1
  local case
  for case in build/check/cases/*/; do
    diff -rq "$case" "tests/cases/$(basename "$case")" || return 1
  done
}
step cases-current cases_current
step platform make --no-print-directory platform
step current-bad bash -c '! python3 scripts/check_current.py --record tests/cases/current_bad/final.odb \
  tests/cases/current_bad/report.json --files tests/cases/current_bad/missing.v'

# FUNCTION
function_group() {
  signoff_step signoff-slice-function signoff/cr_slice.toml --only lock,design,bench,coverage,mutants -j "$HALF_CORES"
  signoff_step signoff-top-function signoff/sarabande_cr.toml --only lock,design,bench,coverage,mutants -j "$HALF_CORES"
}

# SLICE THROUGH PLACEMENT
slice_group() {
  step slice-place make --no-print-directory slice-place NUM_CORES="$HALF_CORES"
  step slice-withdrawn python3 scripts/check_withdrawn.py \
    build/cr_slice/results/asap7/cr_slice/base/1_2_yosys.v \
    build/cr_slice/results/asap7/cr_slice/base/3_place.odb
  signoff_step signoff-slice-early signoff/cr_slice.toml --early build/cr_slice/results/asap7/cr_slice/base/3_place.odb
  step slice-check-placed make --no-print-directory slice-check-placed
  step slice-floorplan-check make --no-print-directory slice-check-floorplan
}

# TOP FROM ITS SYNTHESIZED NETLIST
top_group() {
  step top-synth make --no-print-directory top-synth
  step top-withdrawn python3 scripts/check_withdrawn.py build/sarabande_cr/results/asap7/sarabande_cr/base/1_2_yosys.v
  signoff_step signoff-top-early signoff/sarabande_cr.toml --early build/sarabande_cr/results/asap7/sarabande_cr/base/1_2_yosys.v
  step reset-width make --no-print-directory check-reset-width
  step clock-gating make --no-print-directory check-clock-gating
}

function_group &
slice_group &
top_group &
wait

# SUMMARY
# A step that left no result file did not run, and counts as failed.
passed=0
failed=0
failures=()
for name in model-test cases-current platform current-bad signoff-slice-function signoff-top-function \
    slice-place slice-withdrawn signoff-slice-early slice-check-placed slice-floorplan-check \
    top-synth top-withdrawn signoff-top-early reset-width clock-gating; do
  if [ -f "$results/$name" ] && head -1 "$results/$name" | grep -q '^PASS '; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
