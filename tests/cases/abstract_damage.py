#!/usr/bin/env python3
"""Abstracts with known faults, for the abstract check to reject."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lane", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read(path):
    with open(path) as file:
        return file.read().splitlines()


def write(name, lines):
    with open(os.path.join(args.out, name), "w") as file:
        file.write("\n".join(lines) + "\n")


def pitch(layer):
    text = "\n".join(read(args.tech_lef))
    match = re.search(rf"^LAYER {layer}\n(.*?)^END {layer}", text, re.M | re.S)
    value = match and re.search(r"^\s*PITCH ([\d.]+) ;", match.group(1), re.M)
    if not value:
        sys.exit(f"{args.tech_lef}: no pitch of {layer}")
    return float(value.group(1))


def first(lines, pattern, start=0):
    for index in range(start, len(lines)):
        if re.match(pattern, lines[index]):
            return index
    sys.exit(f"no line matching '{pattern}'")


def rect(line, numbers):
    indent = re.match(r"\s*", line).group(0)
    return indent + "RECT " + " ".join(f"{value:.3f}" for value in numbers) + " ;"


os.makedirs(args.out, exist_ok=True)
lane = read(args.lane)
top = read(args.top)

# Pin moved one M5 track east
moved = list(lane)
index = first(moved, r"^\s*RECT ", first(moved, r"^\s*PIN smp_data\[0\]$"))
x0, y0, x1, y1 = map(float, moved[index].split()[1:5])
step = pitch("M5")
moved[index] = rect(moved[index], (x0 + step, y0, x1 + step, y1))
write("pin_moved.lef", moved)

# M7 opening narrowed
# The second M7 obstruction grows west by one track, into the opening west of it.
narrowed = list(top)
index = first(narrowed, r"^\s*RECT ", first(narrowed, r"^\s*LAYER M7 ;$", first(narrowed, r"^\s*OBS$")) + 2)
x0, y0, x1, y1 = map(float, narrowed[index].split()[1:5])
narrowed[index] = rect(narrowed[index], (x0 - pitch("M7"), y0, x1, y1))
write("opening_narrowed.lef", narrowed)

# Obstruction grown past 1.0's
# The lane's first M4 obstruction reaches the west edge of the outline, beyond 1.0's (0.061 um in).
grown = list(lane)
index = first(grown, r"^\s*RECT ", first(grown, r"^\s*LAYER M4 ;$", first(grown, r"^\s*OBS$")))
x0, y0, x1, y1 = map(float, grown[index].split()[1:5])
grown[index] = rect(grown[index], (0.0, y0, x1, y1))
write("obstruction_grown.lef", grown)

# Statement cut short
cut = list(lane)
index = first(cut, r"^\s*RECT ")
cut[index] = re.sub(r"^(\s*RECT\s+\S+\s+\S+).*$", r"\1 ;", cut[index])
write("unparsed.lef", cut)

print(f"damaged pin_moved.lef, opening_narrowed.lef, obstruction_grown.lef and unparsed.lef in {args.out}")
