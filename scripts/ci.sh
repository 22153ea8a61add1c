#!/usr/bin/env bash
# Landing checks: model, sign-off function groups, the lane to placement, early constraint runs
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A signoff run passes when it exits 0 and its verdict is PASS, OPEN (every miss listed in
# signoff/pending) or PARTIAL (groups left out by --only or --early)
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

step model python3 model/test_model.py
step xcheck make xcheck
step crossing-hold make crossing-hold

# function groups of both levels, in the background while the lane is built
signoff_step build/ci/courser_tfe.function.log signoff/courser_tfe.toml \
  --only lock,design,bench,coverage,mutants -j 4 --out build/ci/courser_tfe.function > /dev/null 2>&1 &
top_function=$!
signoff_step build/ci/tfe_lane.function.log signoff/tfe_lane.toml \
  --only lock,design,bench,coverage,mutants -j 3 --out build/ci/tfe_lane.function > /dev/null 2>&1 &
lane_function=$!

step lane-place make lane-place LANE_THREADS=8
step lane-check make lane-check
step lane-early signoff_step build/ci/tfe_lane.early.log signoff/tfe_lane.toml \
  --early build/tfe_lane/3_3_place.odb -j 4 --out build/ci/tfe_lane.early
step top-synth make top-synth
step top-views make top-views TOP_LANE_ODB=build/tfe_lane/3_3_place.odb
step top-floorplan make top-floorplan top-check TOP_LANE_ODB=build/tfe_lane/3_3_place.odb
step top-early signoff_step build/ci/courser_tfe.early.log signoff/courser_tfe.toml \
  --early build/courser_tfe/1_synth.v -j 4 --out build/ci/courser_tfe.early

# the function groups started above
for level in tfe_lane courser_tfe; do
  if [ "$level" = tfe_lane ]; then job=$lane_function; else job=$top_function; fi
  echo "=== $level function groups"
  if wait "$job"; then
    passed=$((passed + 1))
    echo "=== $level-function: pass"
  else
    failed=$((failed + 1))
    failures+=("$level-function")
    echo "=== $level-function: FAIL"
  fi
  cat build/ci/$level.function.log
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
