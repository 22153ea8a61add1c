#!/usr/bin/env bash
# Full rebuild and sign-off of both levels, with the project's own checks and the hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."

# Thread count of the lane's build and of each sign-off run; the top's stages keep their own pins
threads=${SIGNOFF_THREADS:-8}
results=()
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    results+=("pass  $name ($((SECONDS - start)) s)")
  else
    results+=("FAIL  $name ($((SECONDS - start)) s)")
    failed=1
  fi
}

# RECORD=1 writes both runs' figures to runs/signoff.csv.
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi

# Only SIGNOFF PASS passes here; OPEN and the rest fail this step.
signoff_level() {
  local level=$1 jobs=${2:-$threads}
  mkdir -p build/signoff
  signoff run signoff/$level.toml -j "$jobs" ${record[@]+"${record[@]}"} --out build/signoff/$level 2>&1 | tee build/signoff/$level.log
  [ "${PIPESTATUS[0]}" -eq 0 ] && tail -n 1 build/signoff/$level.log | grep -q '^SIGNOFF PASS'
}

# The lane's sign-off runs beside the top's build, which needs only the lane's views, with four jobs.
step lane-build make lane-final lane-views LANE_THREADS="$threads"
(
  start=$SECONDS
  signoff_level tfe_lane 4 > build/lane-signoff.out 2>&1
  status=$?
  echo "$((SECONDS - start))" > build/lane-signoff.seconds
  exit $status
) &
lane_pid=$!
step top-build make top-views top-final
if wait "$lane_pid"; then
  results+=("pass  lane-signoff ($(cat build/lane-signoff.seconds) s, beside the top's build)")
else
  results+=("FAIL  lane-signoff ($(cat build/lane-signoff.seconds 2>/dev/null || echo '?') s, beside the top's build)")
  failed=1
fi

# The top's sign-off runs beside the own checks, which only read the build, with six jobs.
(
  start=$SECONDS
  signoff_level courser_tfe 6 > build/top-signoff.out 2>&1
  status=$?
  echo "$((SECONDS - start))" > build/top-signoff.seconds
  exit $status
) &
top_pid=$!
step xcheck make xcheck
step crossing-hold make crossing-hold
step scan-shift make scan-shift CHECK_LANE_ODB=build/tfe_lane/6_final.odb
step scan-shift-top make scan-shift-top TOP_CHECK_ODB=build/courser_tfe/6_final.odb
step mux-check make mux-check CHECK_LANE_ODB=build/tfe_lane/6_final.odb
step flat-timing make flat-timing
step insertion-check make insertion-check
step clock-check make clock-check
step layout-check make layout-check
step gate-v1-report make gate-v1-report
step size-report make size-report
step handoff make handoff
step abstract-check make abstract-check
if wait "$top_pid"; then
  results+=("pass  top-signoff ($(cat build/top-signoff.seconds) s, beside the own checks)")
else
  results+=("FAIL  top-signoff ($(cat build/top-signoff.seconds 2>/dev/null || echo '?') s, beside the own checks)")
  failed=1
fi

# The tool rows leave the top OPEN, so this reads the top's paths whatever the verdict.
step tool-rows-check make tool-rows-check

printf '%s\n' "${results[@]}"
if [ "$failed" -eq 0 ]; then
  echo "MAKE SIGNOFF PASS"
else
  echo "MAKE SIGNOFF FAIL"
fi
exit "$failed"
