#!/usr/bin/env bash
# Runs the checks that every landing must pass and prints one line per check.
set -u
cd "$(dirname "$0")/.."

log_dir=build/check
NUM_CORES=${NUM_CORES:-8}
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -15 "$log_dir/$name.log" | sed 's/^/  /'
  fi
}

# signoff exits 0 for PASS, OPEN and PARTIAL and 1 for FAIL, so its own verdict decides
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/check/$name"
}

# MODEL AND CASES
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

# FUNCTION
signoff_step signoff-slice-function signoff/cr_slice.toml --only lock,design,bench,coverage,mutants -j "$NUM_CORES"
signoff_step signoff-top-function signoff/sarabande_cr.toml --only lock,design,bench,coverage,mutants -j "$NUM_CORES"

# SLICE THROUGH PLACEMENT
step slice-place make --no-print-directory slice-place
step slice-withdrawn python3 scripts/check_withdrawn.py \
  build/cr_slice/results/asap7/cr_slice/base/1_2_yosys.v \
  build/cr_slice/results/asap7/cr_slice/base/3_place.odb
signoff_step signoff-slice-early signoff/cr_slice.toml --early build/cr_slice/results/asap7/cr_slice/base/3_place.odb
step slice-check-placed make --no-print-directory slice-check-placed
step slice-floorplan-check make --no-print-directory slice-check-floorplan

# TOP FROM ITS SYNTHESIZED NETLIST
step top-synth make --no-print-directory top-synth
step top-withdrawn python3 scripts/check_withdrawn.py build/sarabande_cr/results/asap7/sarabande_cr/base/1_2_yosys.v
signoff_step signoff-top-early signoff/sarabande_cr.toml --early build/sarabande_cr/results/asap7/sarabande_cr/base/1_2_yosys.v

echo "failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
