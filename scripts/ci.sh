#!/usr/bin/env bash
# Landing checks: model, sign-off function groups, the lane to placement, early constraint runs
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/results.txt
: > "$results"

# Steps in background groups count through the results file.
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    echo "pass $name" >> "$results"
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$results"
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

# A background group writes its own log, printed when the group is joined, so that each step's lines stay
# together. A group that dies fails the run.
mkdir -p build/ci/groups
declare -A group_pids
group_failures=()

group() {
  local name=$1
  shift
  {
    local start=$SECONDS
    "$@"
    echo "=== group $name: from $start s to $SECONDS s"
  } > "build/ci/groups/$name.log" 2>&1 &
  group_pids[$name]=$!
}

join_group() {
  local name=$1
  wait "${group_pids[$name]}"
  local status=$?
  cat "build/ci/groups/$name.log"
  if [ "$status" -ne 0 ]; then
    group_failures+=("group $name (exit $status)")
    echo "=== group $name: FAIL (exit $status)"
  fi
}

function_groups() {
  local level=$1
  local jobs=$2
  step "$level-function" signoff_step "build/ci/$level.function.log" "signoff/$level.toml" \
    --only lock,design,bench,coverage,mutants -j "$jobs" --out "build/ci/$level.function"
}

own_checks() {
  step model python3 model/test_model.py
  step xcheck make xcheck
  step crossing-hold make crossing-hold
  step insertion-self-test make insertion-self-test
  step route-report-self-test make route-report-self-test
  step tool-rows-self-test make tool-rows-self-test
}

lane_checks() {
  step lane-check make lane-check
  step lane-early signoff_step build/ci/tfe_lane.early.log signoff/tfe_lane.toml \
    --early build/tfe_lane/3_3_place.odb -j 4 --out build/ci/tfe_lane.early
}

# Thread counts stay pinned, because a run repeats exactly only at its own count. The own checks and the
# top's synthesis take one thread each, beside the lane's synthesis, which takes one too.
group courser_tfe-function function_groups courser_tfe 4
group tfe_lane-function function_groups tfe_lane 3
group own-checks own_checks
group top-synth step top-synth make top-synth

step lane-place make lane-place LANE_THREADS=8

# lane checks beside the top's views, floorplan and early run
group lane-checks lane_checks
join_group top-synth
step top-views make top-views TOP_LANE_ODB=build/tfe_lane/3_3_place.odb
step top-floorplan make top-floorplan top-check TOP_LANE_ODB=build/tfe_lane/3_3_place.odb
step top-early signoff_step build/ci/courser_tfe.early.log signoff/courser_tfe.toml \
  --early build/courser_tfe/1_synth.v -j 4 --out build/ci/courser_tfe.early

for name in own-checks lane-checks tfe_lane-function courser_tfe-function; do
  join_group "$name"
done

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^FAIL ' "$results")
for name in $(sed -n 's/^FAIL //p' "$results") "${group_failures[@]}"; do
  echo "failed: $name"
done
echo "=== landing checks: $SECONDS s"
echo "$passed passed, $((failed + ${#group_failures[@]})) failed"
[ "$failed" -eq 0 ] && [ "${#group_failures[@]}" -eq 0 ]
