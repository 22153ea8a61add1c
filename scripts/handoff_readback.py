#!/usr/bin/env python3
"""Read the hand-off back as the DSP top would: the abstract in the kit's technology, and each
Liberty view linked in a wrapper with its mode's boundary constraints."""
import argparse
import os
import re
import subprocess
import sys

MODES = ("func_a", "func_b", "shift")
CORNERS = ("SS", "TT", "FF")

# Clocks whose arcs a view must carry, and the clocks it must not
CLOCKS = {
    "func_a": ({"clk_a", "clk_core"}, {"clk_b", "scan_clk"}),
    "func_b": ({"clk_b", "clk_core"}, {"clk_a", "scan_clk"}),
    "shift": ({"scan_clk"}, {"clk_a", "clk_b", "clk_core"}),
}

# The LEF gives the M7 pitch alone. The kit's M7 tracks start 16 nm from the origin, as the top's
# own track grid does, so the share of free tracks is counted on that grid.
M7_TRACK_OFFSET = 0.016
RESERVE_SHARE = 1.0 / 3
WHOLE_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M8")
SOUTH = re.compile(r"^(lane\d_(smp|frw)_\w+|clk_a|clk_b|scan_clk)$")

here = os.path.dirname(os.path.abspath(__file__))


class Readback:
    def __init__(self, out):
        self.out = out
        self.lines = []
        self.misses = 0

    def say(self, text=""):
        self.lines.append(text)
        print(text)

    def check(self, condition, text):
        self.say(("ok   " if condition else "FAIL ") + text)
        if not condition:
            self.misses += 1

    def write(self):
        with open(self.out, "w") as file:
            file.write("\n".join(self.lines) + "\n")


def session(env, log):
    environment = dict(os.environ, **env)
    with open(log, "w") as file:
        result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit",
                                 os.path.join(here, "handoff_readback.tcl")],
                                env=environment, stdout=file, stderr=subprocess.STDOUT, timeout=900)
    with open(log) as file:
        return result.returncode, file.read().splitlines()


def between(log, step):
    """The session's lines between its begin and end markers of a step."""
    begin, end = f"readback: {step} begin", f"readback: {step} end"
    if begin not in log or end not in log:
        return [f"Error: no {step} markers in the session's log"]
    return log[log.index(begin) + 1:log.index(end)]


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def union_area(boxes):
    """Area covered by a set of rectangles, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def check_abstract(report, work, args):
    dump = os.path.join(work, "lef.dump")
    code, log = session({"READBACK_STEP": "lef", "READBACK_DUMP": dump,
                         "READBACK_TECH_LEF": args.tech_lef, "READBACK_LEF": args.lef},
                        os.path.join(work, "lef.log"))
    report.check(code == 0 and os.path.isfile(dump), f"LEF read in the kit's technology (exit {code})")
    if code != 0 or not os.path.isfile(dump):
        return None
    problems = [line for line in between(log, "lef") if re.search(r"\[(WARNING|ERROR)|^(Warning|Error)", line)]
    report.check(not problems, f"LEF reads without warning ({len(problems)})"
                 + (": " + problems[0] if problems else ""))

    macro = None
    layers = {}
    pins = {}
    shapes = {}
    obstructions = {}
    with open(dump) as file:
        for text in file:
            fields = text.split()
            if fields[0] == "macro":
                macro = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "layer":
                layers[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "pin":
                pins[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "shape":
                shapes.setdefault(fields[1], []).append((fields[2], *map(float, fields[3:7])))
            elif fields[0] == "obs":
                obstructions.setdefault(fields[1], []).append(tuple(map(float, fields[2:6])))
    kind, width, height = macro
    report.say(f"outline: {width:.3f} x {height:.3f} um, class {kind}")
    report.check(kind == "BLOCK", "the macro is of class BLOCK")

    # Pins on the sides
    supply = [name for name, (_, use) in pins.items() if use in ("POWER", "GROUND")]
    signal = sorted(name for name in pins if name not in supply)
    report.say(f"pins: {len(pins)}, {len(signal)} signal and {len(supply)} supply ({', '.join(sorted(supply))})")
    by_side = {}
    wrong = []
    edge = 0.001
    lane_x = {}
    for name in signal:
        sides = set()
        for layer, x0, y0, x1, y1 in shapes.get(name, []):
            for side, touches in (("south", y0 <= edge), ("north", y1 >= height - edge),
                                  ("west", x0 <= edge), ("east", x1 >= width - edge)):
                if touches:
                    sides.add(side)
                    by_side[side, layer] = by_side.get((side, layer), 0) + 1
            match = re.match(r"^lane(\d)_", name)
            if match:
                lane_x.setdefault(int(match.group(1)), []).append(0.5 * (x0 + x1))
        expected = "south" if SOUTH.match(base(name)) else "north"
        if sides != {expected}:
            wrong.append(f"{name} on {sorted(sides) or 'no edge'}")
    for (side, layer), count in sorted(by_side.items()):
        report.say(f"  {side:5} {layer}: {count}")
    report.check(not wrong, f"every signal pin on its side (samples, Farrow words and sample clocks south, "
                 f"the rest north): {len(wrong)} elsewhere" + (f", e.g. {wrong[0]}" if wrong else ""))
    order = [sum(lane_x[k]) / len(lane_x[k]) for k in sorted(lane_x)]
    report.check(len(order) == 8 and order == sorted(order),
                 "lane pins in lane order from west to east")
    for name in supply:
        layers_used = {shape[0] for shape in shapes.get(name, [])}
        report.check(layers_used == {"M9"}, f"{name} pins on {sorted(layers_used)}, {len(shapes.get(name, []))} straps")

    # Obstructions
    outline = width * height
    for layer in WHOLE_LAYERS:
        covered = union_area(obstructions.get(layer, []))
        report.check(abs(covered - outline) < 1e-3 * outline, f"{layer} blocked over {100 * covered / outline:.1f}% of the outline")

    # M7 openings
    # An opening is a stripe of the outline's full height that no M7 obstruction touches.
    boxes = obstructions.get("M7", [])
    direction, pitch, wire = layers["M7"]
    blocked = sorted((box[0], box[2]) for box in boxes)
    openings = []
    start = 0.0
    for low, high in blocked:
        if low > start + 1e-6:
            openings.append((start, low))
        start = max(start, high)
    if start < width - 1e-6:
        openings.append((start, width))
    tracks = [M7_TRACK_OFFSET + i * pitch for i in range(int((width - M7_TRACK_OFFSET) / pitch) + 1)]
    free = [x for x in tracks if any(low <= x - 0.5 * wire and x + 0.5 * wire <= high for low, high in openings)]
    share = len(free) / len(tracks)
    widths = [high - low for low, high in openings]
    report.say(f"M7 ({direction.lower()}, pitch {pitch:.3f} um): {len(openings)} openings of the full height, "
               + (f"{min(widths):.3f} to {max(widths):.3f} um wide, {sum(widths):.3f} um in all; " if openings else "")
               + f"{len(free)} of {len(tracks)} tracks free ({100 * share:.1f}%)")
    report.check(bool(boxes), "M7 is blocked outside the openings")
    open_area = sum(widths) * height
    covered = union_area(boxes)
    report.check(abs(covered + open_area - outline) < 1e-3 * outline,
                 f"M7 blocked over {100 * covered / outline:.1f}% of the outline, the rest in the openings")
    report.check(share >= RESERVE_SHARE, f"M7 openings leave {100 * share:.1f}% of the tracks free (at least 33.3%)")
    return signal, pins


def wrapper(path, signal, pins):
    buses = {}
    for name in signal:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(name, None)
    ports = []
    connections = []
    for name, bits in sorted(buses.items()):
        direction = pins[f"{name}[{bits[0]}]" if bits else name][0].lower()
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        ports.append(f"  {direction} {width}{name}")
        connections.append(f"    .{name}({name})")
    with open(path, "w") as file:
        file.write("// Generated by scripts/handoff_readback.py from the hand-off LEF\n")
        file.write("module courser_tfe_wrapper (\n" + ",\n".join(ports) + "\n);\n\n")
        file.write("  courser_tfe u_macro (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def budgeted_ports(sdc):
    """Ports that the SDC gives an input or output delay and does not hold at a constant."""
    found = set()
    held = set()
    with open(sdc) as file:
        for text in file:
            names = {base(name) for name in re.findall(r"get_ports \{([^}]+)\}", text)}
            if text.startswith(("set_input_delay", "set_output_delay")):
                found |= names
            elif text.startswith("set_case_analysis"):
                held |= names
    return found - held


def check_view(report, work, args, mode, corner, wrapper_path):
    lib = os.path.join(args.macro, f"courser_tfe_{mode}_{corner}.lib")
    sdc = os.path.join(args.macro, f"courser_tfe_{mode}_boundary.sdc")
    name = f"{mode} {corner}"
    if not (os.path.isfile(lib) and os.path.isfile(sdc)):
        report.check(False, f"{name}: view or SDC missing ({lib}, {sdc})")
        return
    dump = os.path.join(work, f"{mode}_{corner}.dump")
    code, log = session({"READBACK_STEP": "view", "READBACK_DUMP": dump, "READBACK_TECH_LEF": args.tech_lef,
                         "READBACK_LEF": args.lef, "READBACK_LIB": lib, "READBACK_SDC": sdc,
                         "READBACK_WRAPPER": wrapper_path},
                        os.path.join(work, f"{mode}_{corner}.log"))
    if code != 0 or not os.path.isfile(dump):
        error = next((line for line in log if "ERROR" in line or "Error" in line), "no error line")
        report.check(False, f"{name}: session failed (exit {code}): {error}")
        return
    problems = [line for line in between(log, "sdc") if re.search(r"\[(WARNING|ERROR)|^(Warning|Error)", line)]

    clocks = {}
    arcs = {}
    slack = {}
    with open(dump) as file:
        for text in file:
            fields = text.split()
            if fields[0] == "clock":
                clocks[fields[1]] = (float(fields[2]), fields[3:])
            elif fields[0] == "arcs":
                ports = fields[4].split(",") if len(fields) > 4 else []
                arcs[fields[1], fields[2]] = (int(fields[3]), ports)
            elif fields[0] == "slack":
                slack[fields[1]] = fields[2]

    related = {}
    covered = set()
    for (source, role), (count, ports) in arcs.items():
        if source == "-":
            continue
        related.setdefault(source, {})
        related[source][role] = related[source].get(role, 0) + count
        covered.update(ports)
    tree = sorted({port for (source, role), (count, ports) in arcs.items() if source == "-" for port in ports})
    clock_text = ", ".join(f"{clock} {period:g} ps" for clock, (period, _) in sorted(clocks.items()))
    report.say(f"view {name}: SDC clocks {clock_text}; clock tree arcs at {', '.join(tree) or 'none'}; "
               f"worst slack at the pins, ideal clocks: setup {slack.get('max')} ps, hold {slack.get('min')} ps")
    for source in sorted(related):
        roles = ", ".join(f"{role.lower().replace('_', ' ')} {count}" for role, count in sorted(related[source].items()))
        report.say(f"  arcs related to {source}: {roles}")

    required, barred = CLOCKS[mode]
    sources = set(related)
    report.check(not problems, f"{name}: boundary SDC reads without error or unmatched name"
                 + (f" ({len(problems)}: {problems[0]})" if problems else ""))
    report.check(required <= sources, f"{name}: arcs related to {', '.join(sorted(required))}"
                 + (f", missing {', '.join(sorted(required - sources))}" if required - sources else ""))
    report.check(not (sources & barred), f"{name}: no arc related to {', '.join(sorted(barred))}"
                 + (f", found {', '.join(sorted(sources & barred))}" if sources & barred else ""))
    unclocked = sources - set(clocks)
    report.check(not unclocked, f"{name}: every related pin carries a clock of the SDC"
                 + (f", not {', '.join(sorted(unclocked))}" if unclocked else ""))
    untimed = sorted(budgeted_ports(sdc) - covered)
    report.check(not untimed, f"{name}: every port with a budget has an arc"
                 + (f", not {', '.join(untimed[:6])}" if untimed else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True, help="folder of the top's hand-off views")
    parser.add_argument("--lef", help="abstract, default MACRO/courser_tfe.lef")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.lef = args.lef or os.path.join(args.macro, "courser_tfe.lef")
    os.makedirs(args.work, exist_ok=True)

    report = Readback(args.out)
    report.say(f"# Generated by scripts/handoff_readback.py: {args.lef} in {os.path.basename(args.tech_lef)}, "
               f"the views and boundary SDCs of {args.macro}")
    for path in (args.tech_lef, args.lef):
        if not os.path.isfile(path):
            report.check(False, f"{path} is missing")
            report.say("readback: FAIL")
            report.write()
            return 1
    abstract = check_abstract(report, args.work, args)
    if abstract is not None:
        signal, pins = abstract
        wrapper_path = os.path.join(args.work, "courser_tfe_wrapper.v")
        wrapper(wrapper_path, signal, pins)
        for mode in MODES:
            for corner in CORNERS:
                check_view(report, args.work, args, mode, corner, wrapper_path)
    report.say(f"readback: {'FAIL, ' + str(report.misses) + ' misses' if report.misses else 'pass'}")
    report.write()
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
