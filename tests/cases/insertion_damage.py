#!/usr/bin/env python3
"""Lane insertion tables with known faults, made from release 1.0's, for the insertion check to reject."""
import os
import sys

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)
with open(source) as file:
    lines = file.read().splitlines()


def row(corner, lane):
    for index, text in enumerate(lines):
        fields = text.split()
        if fields[:2] == [corner, str(lane)]:
            return index, fields
    sys.exit(f"{source}: no row for lane {lane} at {corner}")


def write(name, text_lines):
    with open(os.path.join(target, name), "w") as file:
        file.write("\n".join(text_lines) + "\n")


# Moved
# Lane 3 at SS moves 5.1 ps in func_a and must fail. Lane 6 at FF moves exactly 5.0 ps in func_b,
# which is at the limit and must pass.
moved = list(lines)
index, fields = row("SS", 3)
fields[4] = f"{float(fields[4]) + 5.1:.1f}"
moved[index] = " ".join(fields)
index, fields = row("FF", 6)
fields[7] = f"{float(fields[7]) - 5.0:.1f}"
moved[index] = " ".join(fields)
write("moved.txt", moved)

# Missing row
index, _ = row("FF", 7)
write("missing.txt", lines[:index] + lines[index + 1:])

# Unparsed line
unparsed = list(lines)
index, fields = row("SS", 2)
unparsed[index] = " ".join(fields).replace(".", ",", 2)
write("unparsed.txt", unparsed)

# Register set
# A table over every lane register, as handoff_insertion.py writes with --all-registers, and one lane
# counting a register less.
registers = [text.replace("the lane's port registers (sample inputs and Farrow outputs)",
                          "all lane registers (the results have no port-register lines)") for text in lines]
if registers == lines:
    sys.exit(f"{source}: no register-set line to damage")
index, fields = row("SS", 0)
fields[2] = str(int(fields[2]) - 1)
registers[index] = " ".join(fields)
write("registers.txt", registers)

print(f"damaged tables moved.txt, missing.txt, unparsed.txt and registers.txt in {target}")
