#!/usr/bin/env python3
"""A hand-off with known faults, for the read-back to reject: a func_a view with a clk_b arc and
an abstract with M7 blocked over the whole outline."""
import os
import re
import sys

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)
for name in os.listdir(source):
    if name.endswith((".lib", ".lef", ".sdc")) and not os.path.exists(os.path.join(target, name)):
        os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))

# one setup arc of a sample input related to clk_b in the func_a view
view = "courser_tfe_func_a_SS.lib"
with open(os.path.join(source, view)) as file:
    text = file.read()
text, count = re.subn(r'related_pin : "clk_a"', 'related_pin : "clk_b"', text, count=1)
if count != 1:
    sys.exit(f"{view}: no clk_a arc to damage")
os.remove(os.path.join(target, view))
with open(os.path.join(target, view), "w") as file:
    file.write(text)

# the M7 openings closed
lef = "courser_tfe.lef"
with open(os.path.join(source, lef)) as file:
    text = file.read()
size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
text, count = re.subn(r"(    LAYER M7 ;\n)(      RECT .*\n)+",
                      rf"\g<1>      RECT 0.000 0.000 {size.group(1)} {size.group(2)} ;\n", text)
if count != 1:
    sys.exit(f"{lef}: no M7 obstruction to damage")
os.remove(os.path.join(target, lef))
with open(os.path.join(target, lef), "w") as file:
    file.write(text)
print(f"damaged {view} and {lef} in {target}")
