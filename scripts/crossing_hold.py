#!/usr/bin/env python3
# Checks in Icarus that the held buses of the lane crossings are stable before every load
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = "tests/crossing_hold_tb.sv"
MODELS = ["tb/models/asap7_cells.sv", "tb/models/fakeram_256x64.sv"]

VERDICT = re.compile(r"^CROSSING HOLD (PASS|FAIL)$", re.M)
SUMMARY = re.compile(r"^checked (\d+) result captures and (\d+) word loads in [0-9.]+ ns, (\d+) violations$", re.M)
VIOLATION = re.compile(r"^VIOLATION lane (\d) (totals|upd_word) changed", re.M)

# The harness disturbs lane 2's result bus and lane 5's update word in its self-test.
DISTURBED = [("2", "totals"), ("5", "upd_word")]


def rtl_sources():
    sources = ["rtl/tfe_pkg.sv"]
    sources += [path for path in sorted(glob.glob("rtl/*.sv")) if path != "rtl/tfe_pkg.sv"]
    return sources + MODELS


def compile_harness(work):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"error: {tool} not found")
            return None
    sources = rtl_sources() + [HARNESS]
    for path in sources:
        if not os.path.isfile(path):
            print(f"error: missing source {path}")
            return None
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, "crossing_hold.vvp")
    compile_log = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-s", "crossing_hold_tb", "-o", image] + sources
    with open(compile_log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(open(compile_log).read()[-3000:])
        print(f"error: iverilog failed, see {compile_log}")
        return None
    return image


def simulate(image, work, plusargs, log_name, timeout):
    run_log = os.path.join(work, log_name)
    with open(run_log, "w") as log:
        try:
            status = subprocess.run(["vvp", "-n", image] + plusargs, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"error: simulation timed out after {timeout} s")
            return None
    text = open(run_log).read()
    if status != 0:
        print(text[-3000:])
        print(f"error: vvp exited with {status}")
        return None
    return text


def summary(text):
    # One verdict and one count line, or the harness did not finish.
    verdicts = VERDICT.findall(text)
    counts = SUMMARY.findall(text)
    if len(verdicts) != 1 or len(counts) != 1:
        print("error: no verdict or no event counts from the harness")
        return None
    captures, loads, violations = (int(value) for value in counts[0])
    return verdicts[0], captures, loads, violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/checks/crossing_hold")
    parser.add_argument("--events", type=int, default=3,
                        help="new results and new words that every lane must load")
    parser.add_argument("--timeout-ns", type=int, default=8000, help="simulated time allowed for them")
    parser.add_argument("--timeout", type=int, default=900, help="wall-clock limit of one run in seconds")
    parser.add_argument("--self-test", action="store_true",
                        help="disturb one result bus and one update word inside their windows, which must fail")
    args = parser.parse_args()

    os.chdir(ROOT)
    start = time.monotonic()
    image = compile_harness(args.work)
    if image is None:
        print("CROSSING HOLD FAIL")
        return 1
    plusargs = [f"+events={args.events}", f"+timeout_ns={args.timeout_ns}"]

    if args.self_test:
        text = simulate(image, args.work, plusargs + ["+disturb"], "self_test.log", args.timeout)
        if text is None:
            return 1
        print(text.rstrip())
        result = summary(text)
        found = sorted(set(VIOLATION.findall(text)))
        if result is None or result[0] != "FAIL" or found != sorted(DISTURBED) or result[3] != len(DISTURBED):
            print(f"self-test FAIL: expected violations at {DISTURBED} only, found {found}")
            return 1
        print(f"self-test PASS: both disturbed loads failed ({time.monotonic() - start:.0f} s)")
        return 0

    text = simulate(image, args.work, plusargs, "crossing_hold.log", args.timeout)
    if text is None:
        print("CROSSING HOLD FAIL")
        return 1
    print(text.rstrip())
    result = summary(text)
    if result is None:
        print("CROSSING HOLD FAIL")
        return 1
    verdict, captures, loads, violations = result
    if captures == 0 or loads == 0:
        print("error: nothing was checked")
        return 1
    print(f"run time {time.monotonic() - start:.0f} s")
    return 0 if verdict == "PASS" and violations == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
