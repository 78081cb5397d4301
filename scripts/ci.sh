#!/bin/bash
# Continuous integration checks
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
part=dmt_encoder_l12
results=build/flow/results/ihp-sg13g2/$part/base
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

# Start the 12-line part's flow through placement beside the function checks
step "flow of $part through placement, in the background (log build/ci/flow.log)"
make --no-print-directory place PART=$part NUM_CORES=8 > build/ci/flow.log 2>&1 &
flow=$!

step "sign-off of dmt_encoder_l12: lock, design, bench, coverage, mutants"
signoff run signoff/dmt_encoder_l12.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff-function-l12
tally $?

step "sign-off of dmt_encoder: design, bench, coverage, mutants"
signoff run signoff/dmt_encoder.toml --only design,bench,coverage,mutants -j 6 --out build/ci/signoff-function
tally $?

# The 16-line sources against release 1.3's RTL
step "equivalence of the 16-line sources with release 1.3"
make --no-print-directory check-release-source
tally $?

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
  signoff run signoff/$part.toml --early $results/3_place.odb --out build/ci/signoff-early
  tally $?
else
  echo "ci: no placed database, early checks not run"
  tally 1
fi

# Control outputs known after reset
step "four-state reset check of the synthesized netlist"
PART=$part scripts/xcheck.sh $results/1_2_yosys.v
tally $?

echo
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
