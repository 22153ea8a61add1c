#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs every test
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=build/bench
mkdir -p "$work"
jobs=${BENCH_JOBS:-4}

# A run may chain plans with commas. Sign-off allows twelve runs.
tests=(workload_a workload_b mixed_clocks reset_core reset_lane,clear_storm,clear_latency,clear_refill "reset_min +seed=7"
       packets window,window_exact commit,commit_burst fullscale wrap history)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

sources=(rtl/tfe_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/tfe_pkg.sv ] || sources+=("$file")
done
sources+=(tb/models/asap7_cells.sv tb/models/fakeram_256x64.sv tb/tfe_tb_pkg.sv tb/courser_tfe_tb.sv)

if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module courser_tfe_tb --Mdir "$work/obj" -o courser_tfe_tb "${sources[@]}" \
    > "$work/build.log" 2>&1; then
  tail -30 "$work/build.log"
  echo "bench build failed, see $work/build.log"
  exit 1
fi

failed=0
for test in "${tests[@]}"; do
  name=${test%% *}
  read -r -a args <<< "$test"
  start=$(date +%s.%N)
  "$work/obj/courser_tfe_tb" "+test=${args[0]}" "${args[@]:1}" +period_ns=0.889 > "$work/$name.log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator closes every run with its own lines starting "- "
  last=$(grep -v '^- ' "$work/$name.log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$work/$name.log"; then
    printf '%-14s PASS %6.2f s\n' "$name" "$seconds"
  else
    printf '%-14s FAIL %6.2f s  %s\n' "$name" "$seconds" \
      "$(grep -m1 -B1 'BENCH FAIL' "$work/$name.log" | head -1)"
    failed=1
  fi
done
exit $failed
