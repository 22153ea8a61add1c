#!/usr/bin/env python3
"""Compare a lane insertion table with release 1.0's, lane by lane, in each mode and corner."""
import argparse
import re
import sys
from decimal import Decimal

LIMIT_PS = Decimal("5.0")

REGISTERS = re.compile(r"^# Clock insertion in ps from .* to (.+),$")
HEADER = re.compile(r"^corner +lane +registers +(\w+) min +mean +max +(\w+) min +mean +max +difference$")
NUMBER = r"(-?\d+\.\d)"
ROW = re.compile(rf"^(SS|TT|FF) +(\d+) +(\d+) +{NUMBER} +{NUMBER} +{NUMBER} +{NUMBER} +{NUMBER} +{NUMBER}"
                 r" +[+-]\d+\.\d$")
LARGEST = re.compile(r"^largest difference between modes at (SS|TT|FF): \d+\.\d ps$")


class TableError(Exception):
    pass


def read_table(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise TableError(f"{path} is missing or unreadable ({error.strerror})")

    registers = None
    modes = None
    entries = {}
    for number, text in enumerate(lines, 1):
        where = f"{path}:{number}"
        if text.startswith("#"):
            match = REGISTERS.match(text)
            if match:
                if registers is not None:
                    raise TableError(f"{where}: a second register-set line")
                registers = match.group(1)
            continue
        if not text.strip() or LARGEST.match(text):
            continue
        match = HEADER.match(text)
        if match:
            modes = match.group(1, 2)
            continue
        match = ROW.match(text)
        if not match or modes is None:
            raise TableError(f"{where}: unparsed line: {text}")
        corner, lane, count = match.group(1), int(match.group(2)), int(match.group(3))
        figures = [Decimal(value) for value in match.group(4, 5, 6, 7, 8, 9)]
        for mode, (low, mean, high) in zip(modes, (figures[0:3], figures[3:6])):
            key = (corner, lane, mode)
            if key in entries:
                raise TableError(f"{where}: a second row for lane {lane} at {corner}")
            entries[key] = {"registers": count, "min": low, "mean": mean, "max": high}
    if registers is None:
        raise TableError(f"{path}: no line naming the register set")
    if not entries:
        raise TableError(f"{path}: no table rows")
    return registers, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="release 1.0's table")
    parser.add_argument("table", help="the build's table")
    args = parser.parse_args()

    try:
        reference_registers, reference = read_table(args.reference)
        registers, table = read_table(args.table)
    except TableError as error:
        print(f"ERROR {error}")
        print("INSERTION CHECK FAIL")
        return 2

    failures = 0
    if registers != reference_registers:
        print(f"FAIL register set: '{registers}', at 1.0 '{reference_registers}'")
        failures += 1

    print(f"{'corner':6} {'lane':>4} {'mode':6} {'1.0 mean':>8} {'mean':>6} {'moved':>6}")
    worst = None
    for key in sorted(reference, key=lambda k: ("SS TT FF".index(k[0]), k[1], k[2])):
        corner, lane, mode = key
        before = reference[key]
        after = table.get(key)
        if after is None:
            print(f"FAIL {corner} lane {lane} {mode}: missing from {args.table}")
            failures += 1
            continue
        moved = after["mean"] - before["mean"]
        bad = abs(moved) > LIMIT_PS
        line = f"{corner:6} {lane:>4} {mode:6} {before['mean']:>8} {after['mean']:>6} {moved:>+6}"
        if bad:
            print(f"FAIL {corner} lane {lane} {mode}: mean {after['mean']} ps, at 1.0 {before['mean']} ps, "
                  f"moved {moved:+} ps")
            failures += 1
        else:
            print(line)
        if after["registers"] != before["registers"]:
            print(f"FAIL {corner} lane {lane} {mode}: {after['registers']} registers, at 1.0 {before['registers']}")
            failures += 1
        if worst is None or abs(moved) > abs(worst[0]):
            worst = (moved, key)

    # A corner or mode that 1.0 did not ship has nothing to keep, so it is listed and passes.
    for corner, lane, mode in sorted(set(table) - set(reference)):
        print(f"note {corner} lane {lane} {mode}: not in 1.0's table, not compared")

    compared = len(reference)
    if worst is not None:
        moved, (corner, lane, mode) = worst
        print(f"{compared} entries against 1.0, largest move {moved:+} ps (lane {lane} {mode} {corner}), "
              f"limit {LIMIT_PS} ps")
    if failures:
        print(f"INSERTION CHECK FAIL ({failures} {'failure' if failures == 1 else 'failures'})")
    else:
        print("INSERTION CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
