#!/bin/bash
# Continuous integration checks
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
results=build/flow/results/ihp-sg13g2/dmt_encoder/base
passed=0
failed=0

step() {
  echo
  echo "ci: $*"
}

# Count a finished check by its exit status
tally() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Reference model
step "reference model known-answer test"
scripts/run_model_kat.sh
tally $?

# Start the flow through placement beside the function checks
step "flow through placement, in the background (log build/ci/flow.log)"
make --no-print-directory place NUM_CORES=8 > build/ci/flow.log 2>&1 &
flow=$!

step "sign-off: lock, design, bench, coverage, mutants"
signoff run signoff/dmt_encoder.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-function
tally $?

# Release 1.3's function, on a copy of the sources with its change applied
step "sign-off of the release 1.3 change: design, bench, coverage, mutants"
if make --no-print-directory meco-source > build/ci/meco_source.log 2>&1; then
  signoff run signoff/dmt_encoder_meco.toml --only design,bench,coverage,mutants --out build/ci/signoff-function-meco
  tally $?
else
  tail -20 build/ci/meco_source.log
  echo "ci: the release 1.3 change does not apply"
  tally 1
fi

step "waiting for the flow"
if wait $flow; then
  grep -E "^(ok|FAIL) |check_floorplan" build/ci/flow.log | tail -40
  tally 0
else
  tail -60 build/ci/flow.log
  echo "ci: the flow through placement failed"
  tally 1
fi

# Constraints and taps on the placed database
if [ -f $results/3_place.odb ]; then
  step "sign-off early checks on the placed database"
  signoff run signoff/dmt_encoder.toml --early $results/3_place.odb --out build/ci/signoff-early
  tally $?
else
  echo "ci: no placed database, early checks not run"
  tally 1
fi

# Control outputs known after reset
step "four-state reset check of the synthesized netlist"
scripts/xcheck.sh $results/1_2_yosys.v
tally $?

echo
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
