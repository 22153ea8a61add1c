#!/usr/bin/env python3
"""Cell counts of both levels by unit (synthesized netlists) and by kind (routed databases)"""
import argparse
import collections
import glob
import gzip
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class SizeError(Exception):
    pass


# Units by instance name, in table order. The order also settles a logic cell whose nearest loads are split
# evenly between units.
TOP_UNITS = [
    ("CORDIC", r"u_estimator\.u_cordic\."),
    ("unwrap", r"u_estimator\.u_unwrap\."),
    ("window sums", r"u_estimator\.u_window\."),
    ("fit engine", r"u_estimator\.u_fit\."),
    ("word builder", r"u_estimator\.u_word\."),
    ("history control", r"u_estimator\.(u_history|u_hist[0-7])\."),
    ("event intake", r"u_estimator\.((event_[a-z_]+|slot|in_flight)(\[\d+\])?\$|u_event_gate\.)"),
    ("receivers", r"g_lane\[[0-7]\]\.u_receiver\."),
    ("mailboxes", r"g_lane\[[0-7]\]\.u_mailbox\."),
    ("arbiter", r"u_arbiter\."),
    ("clear timer", r"u_clear_timer\."),
    ("register file", r"u_regfile\."),
    ("packet engine", r"u_packet\."),
    ("core clock mux and resets", r"(u_core_clock_mux|u_core_reset_sync|g_lane\[[0-7]\]\.u_lane_reset_sync)\."),
    ("scan outputs tied low", r"(?!)"),
]
# The RTL ties the scan outputs low at both levels, and synthesis drives each from the tie cell through a buffer.
TOP_PORTS = [
    ("packet engine", r"pkt_(out_data\[\d+\]|out_valid|in_ready)$"),
    ("scan outputs tied low", r"scan_out\[\d+\]$"),
]
# Lane pins that the top drives, by the unit that owns them
TOP_MACRO_PINS = {
    "tfe_lane": [("mailboxes", r"upd_(word\[\d+\]|req)$"), ("register file", r"clk_sel$")],
}

# The register file by register group, for the waste list
REGISTER_GROUPS = [
    ("fit matrix entries", r"u_regfile\.g_matrix\["),
    ("matrix read port to the fit", r"u_regfile\.coef_value\["),
    ("read data to the packet engine", r"u_regfile\.read_data\["),
    ("result and word counters", r"u_regfile\.g_count\["),
    ("weights and offsets", r"u_regfile\.g_lane_bank\["),
    ("decode, controls and selects", r"u_regfile\."),
]
TOP_DETAIL = [(f"register file: {group}" if unit == "register file" else unit, pattern)
              for unit, pattern in TOP_UNITS
              for group, pattern in (REGISTER_GROUPS if unit == "register file" else [(unit, pattern)])]

LANE_UNITS = [
    ("input registers and rounding", r"u_round\."),
    ("product arrays", r"u_products\."),
    ("sum trees", r"u_tree\."),
    ("accumulators and result register", r"u_accum\."),
    ("return path", r"u_return\."),
    ("clock mux", r"u_clock_mux\."),
    ("reset synchronizer", r"u_reset_sync\."),
    ("scan outputs tied low", r"(?!)"),
]
LANE_PORTS = [
    ("scan outputs tied low", r"scan_out\[\d+\]$"),
    ("accumulators and result register", r"res_(tone_re|tone_im|power)\[\d+\]$|res_toggle$"),
    ("return path", r"upd_ack$|frw_word\[\d+\]$|frw_strobe$"),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")


# Pin directions of the kit's cells and the SRAM
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not directions:
        raise SizeError(f"no cells in the LEF files {paths}")
    return directions


def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths.append(os.path.join(platform, "fakeram_256x64.lef"))
    missing = [path for path in paths if not os.path.exists(path)]
    if len(paths) < 4 or missing:
        raise SizeError(f"kit LEF missing under {platform} (FLOW_HOME): {missing or 'no cell LEF'}")
    return paths


# Netlist reader for the synthesized netlists (one flat module, as ORFS writes them)
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}:;,.=#]))")


def tokenize(text, path):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            snippet = text[position:position + 40].strip().splitlines()[0]
            raise SizeError(f"{path}: line {line}: cannot parse '{snippet}'")
        escaped, word, constant, number, mark = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif word:
            tokens.append(("id", word))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("mark", mark))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}      # bit -> direction
        self.widths = {}     # name -> (msb, lsb)
        self.instances = []  # (cell, name, {pin: [bits]})
        self.aliases = []
        with open(path) as source:
            self.tokens = tokenize(source.read(), path)
        self.index = 0
        self.parse()

    def fail(self, message):
        value = self.tokens[min(self.index, len(self.tokens) - 1)][1]
        raise SizeError(f"{self.path}: {message} at '{value}' (token {self.index})")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            self.fail(f"expected '{value}'")
        self.index += 1
        return token

    def parse(self):
        self.take("module")
        self.module = self.take()[1]
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire", "reg"):
                self.declaration()
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                self.aliases.extend(zip(left, right))
            elif kind == "id":
                self.instance()
            else:
                self.fail("unexpected statement")
        if self.index != len(self.tokens):
            self.fail("text after endmodule")

    def declaration(self):
        direction = self.take()[1]
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()[1]
            if width:
                self.widths[name] = width
            if direction in ("input", "output", "inout"):
                for bit in self.bits(name):
                    self.ports[bit] = direction
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(";")
            break

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "const":
            self.take()
            return [f"const:{value}"] * int(value.split("'")[0])
        if kind != "id":
            self.fail("expected a net")
        name = self.take()[1]
        if self.peek()[1] != "[":
            return self.bits(name)
        self.take("[")
        msb = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take()
            lsb = int(self.take()[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def instance(self):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.fail("instance parameters")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))


def unit_of_name(name, units):
    for unit, pattern in units:
        if re.match(pattern, name):
            return unit
    return None


def unit_of_pin(rules, pin):
    for unit, pattern in rules:
        if re.match(pattern, pin):
            return unit
    return None


# Attribution of a synthesized netlist
# Registers, clock gates and named cells go by their instance names. Each unnamed logic cell goes with the
# unit of its nearest loads on the way to a register, counted in logic levels: the registers, named cells,
# SRAM or lane pins and output ports its output reaches first. Where those loads belong to several units,
# the cell goes with the unit that owns most of them, and on an even split with the first in table order.
def attribute(netlist, directions, units, port_units, macro_pins):
    root = {}

    def find(bit):
        while root.get(bit, bit) != bit:
            bit = root[bit]
        return bit

    for left, right in netlist.aliases:
        root[find(left)] = find(right)

    drivers = {}
    loads = collections.defaultdict(list)
    cells = {}
    for cell, name, pins in netlist.instances:
        if cell not in directions:
            raise SizeError(f"{netlist.path}: {name}: no pin directions for cell {cell}")
        cells[name] = cell
        for pin, bits in pins.items():
            direction = directions[cell].get(pin)
            if direction is None and not bits:
                continue
            if direction is None:
                raise SizeError(f"{netlist.path}: {name}: cell {cell} has no pin {pin}")
            pin_bits = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))] if len(bits) > 1 else [pin]
            for bit, pin_bit in zip(bits, pin_bits):
                if bit.startswith("const:"):
                    continue
                net = find(bit)
                if direction == "output":
                    if net in drivers:
                        raise SizeError(f"{netlist.path}: net {net} has two drivers")
                    drivers[net] = (name, pin_bit)
                else:
                    loads[net].append((name, pin_bit))
    for bit, direction in netlist.ports.items():
        if direction == "output":
            loads[find(bit)].append((None, bit))

    counts = collections.defaultdict(collections.Counter)
    named = {}
    logic = []
    ties = []
    macros = collections.Counter()
    for cell, name, pins in netlist.instances:
        if cell in macro_pins or cell.startswith("fakeram"):
            macros[cell] += 1
            continue
        if TIE.match(cell):
            ties.append(name)
            continue
        unit = unit_of_name(name, units)
        if SEQUENTIAL.match(cell):
            if unit is None:
                raise SizeError(f"{netlist.path}: register or clock gate {name} ({cell}) belongs to no unit")
            column = "clock gates" if cell.startswith("ICG") else "flops"
            counts[unit][column] += 1
            named[name] = unit
        elif unit is not None:
            counts[unit]["logic"] += 1
            named[name] = unit
        elif re.match(r"_\d+_$", name):
            logic.append(name)
        else:
            raise SizeError(f"{netlist.path}: cell {name} ({cell}) belongs to no unit")

    # the units that own each load pin
    def load_unit(name, pin):
        if name is None:
            unit = unit_of_pin(port_units, pin)
            if unit is None:
                raise SizeError(f"{netlist.path}: output port {pin} is driven by logic that belongs to no unit")
            return unit
        if name in named:
            return named[name]
        cell = cells[name]
        if cell in macro_pins:
            unit = unit_of_pin(macro_pins[cell], pin)
            if unit is None:
                raise SizeError(f"{netlist.path}: pin {name}/{pin} ({cell}) is driven by logic and belongs to no unit")
            return unit
        unit = unit_of_name(name, units)
        if unit is None:
            raise SizeError(f"{netlist.path}: load {name}/{pin} ({cell}) belongs to no unit")
        return unit

    logic_set = set(logic)
    inputs_of = collections.defaultdict(list)
    for net, net_loads in loads.items():
        driver = drivers.get(net)
        if driver and driver[0] in logic_set:
            for name, pin in net_loads:
                inputs_of[name].append(driver[0])

    assigned = {}
    frontier = collections.defaultdict(collections.Counter)
    for net, net_loads in loads.items():
        driver = drivers.get(net)
        if not driver or driver[0] not in logic_set:
            continue
        for name, pin in net_loads:
            if name is None or name not in logic_set:
                frontier[driver[0]][load_unit(name, pin)] += 1
    order = {unit: index for index, (unit, _) in enumerate(units)}
    shared = even = 0
    depth = 0
    depths = collections.Counter()
    while frontier:
        depth += 1
        for name, votes in frontier.items():
            best = max(votes.values())
            winners = sorted((unit for unit, count in votes.items() if count == best), key=order.get)
            assigned[name] = winners[0]
            shared += len(votes) > 1
            even += len(winners) > 1
            depths[depth] += 1
        following = collections.defaultdict(collections.Counter)
        for name in frontier:
            for driver in inputs_of.get(name, []):
                if driver not in assigned and driver not in frontier:
                    following[driver][assigned[name]] += 1
        frontier = following
    unreached = [name for name in logic if name not in assigned]
    if unreached:
        raise SizeError(f"{netlist.path}: {len(unreached)} logic cells reach no register, pin or port "
                        f"(first: {', '.join(unreached[:5])})")
    for name in logic:
        counts[assigned[name]]["logic"] += 1
    total = sum(sum(row.values()) for row in counts.values()) + len(ties)
    if total + sum(macros.values()) != len(netlist.instances):
        raise SizeError(f"{netlist.path}: {len(netlist.instances)} instances, {total} counted")
    attributed = dict(named)
    attributed.update(assigned)
    return {
        "counts": counts, "ties": len(ties), "macros": macros, "total": total, "named_logic":
        sum(row["logic"] for row in counts.values()) - len(logic), "cone_logic": len(logic), "shared": shared,
        "even": even, "depth": depth, "attributed": attributed, "cells": cells,
    }


# Routed cells by kind, first matching rule. Names come from the flow's own stages (top_cts.tcl,
# top_place.tcl, lane_cts.tcl) and from the resizer's prefixes.
KINDS = [
    ("fill", "type", r"CORE_SPACER$"),
    ("taps and end caps", "type", r"CORE_WELLTAP$"),
    ("macros", "type", r"BLOCK$"),
    ("tie cells", "master", r"TIE(HI|LO)"),
    ("hold buffers", "name", r"hold\d+$"),
    ("balance pads", "name", r"clkpad\d+$"),
    ("clock tree dummy loads", "name", r"clkload\d+$"),
    ("clock tree buffers", "name", r"(clkbuf_.*|delaybuf_\d+_.*|(clk_core|scan_clk)_port_buffer\d*|"
     r"(clk_a|clk_b|scan_clk)_trunk_\d+_\d+_buffer|scan_clk_branch_(head|foot)|.*_clkbuf|"
     r"u_clock_mux\.(a|b|scan)_input\d*)$"),
    ("clock gates", "master", r"ICG"),
    ("scan_en tree buffers", "name", r"scan_en_tree_\d+_\d+_buffer$"),
    ("port buffers", "name", r"(input|output)\d+$"),
    ("repair buffers", "name", r"(place|load_slew|wire|rebuffer|clone|split|max_cap|max_length|fanout)\d+$"),
    ("scan flops", "master", r"SDF"),
    ("other flops", "master", r"DFF"),
]
FLOW_KINDS = ["tie cells", "hold buffers", "balance pads", "clock tree dummy loads", "clock tree buffers",
              "scan_en tree buffers", "port buffers", "repair buffers"]
PLACED_KINDS = ["logic", "scan flops", "other flops", "clock gates"] + FLOW_KINDS


def read_routed(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["name", "master", "type", "area_um2"]:
            raise SizeError(f"{path}: not an instance list from scripts/size_routed.py")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SizeError(f"{path}: line {number}: {len(fields)} fields, {len(header)} expected")
            row = dict(zip(header, fields))
            try:
                row["area_um2"] = float(row["area_um2"])
            except ValueError:
                raise SizeError(f"{path}: line {number}: area '{row['area_um2']}'")
            rows.append(row)
    if not rows:
        raise SizeError(f"{path}: no instances")
    return rows


def classify_routed(rows, synthesized, units, path):
    kinds = collections.Counter()
    areas = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    masters = collections.defaultdict(collections.Counter)
    holds = collections.Counter()
    hold_area = collections.Counter()
    for row in rows:
        # OpenDB escapes the brackets of a flat name (g_lane\[0\].u_receiver), the netlist does not.
        name, master, kind = row["name"].replace("\\", ""), row["master"], None
        for label, field, pattern in KINDS:
            value = {"name": name, "master": master, "type": row["type"]}[field]
            if re.match(pattern, value):
                kind = label
                break
        synth_unit = synthesized["attributed"].get(name)
        unit = synth_unit or unit_of_name(re.sub(r"_clone\d+$", "", name), units)
        if kind is None:
            if row["type"] == "CORE" and name in synthesized["cells"]:
                kind = "logic"
            else:
                raise SizeError(f"{path}: instance {name} ({master}) is of no known kind")
        if kind in ("logic", "scan flops", "other flops", "clock gates"):
            if unit is None:
                raise SizeError(f"{path}: {kind[:-1] if kind.endswith('s') else kind} {name} ({master}) "
                                "belongs to no unit")
            column = {"logic": "logic", "clock gates": "clock gates"}.get(kind, "flops")
            by_unit[unit][column] += 1
        if kind == "hold buffers":
            ends = set(row.get("hold_ends", "").split(","))
            source = row.get("hold_source", "")
            functional = {"flop D", "logic input", "SRAM pin", "clock gate ENA"}
            if ends == {"flop SI"}:
                path_kind = "scan hop, flop QN to SI" if source == "flop QN" else "scan path, buffer or logic to SI"
            elif "flop SI" in ends and ends <= functional | {"flop SI"}:
                path_kind = "scan hop shared with logic"
            elif "flop SE" in ends and ends <= functional | {"flop SE"}:
                path_kind = "scan enable"
            elif ends <= functional and source in ("flop QN", "port", "logic output"):
                path_kind = {"flop QN": "functional, from a flop", "port": "functional, from an input port",
                             "logic output": "functional, from logic"}[source]
            else:
                path_kind = "other: " + ",".join(sorted(ends)) + " from " + source
            holds[path_kind] += 1
            hold_area[path_kind] += row["area_um2"]
        kinds[kind] += 1
        areas[kind] += row["area_um2"]
        masters[kind][re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
    return {"kinds": kinds, "areas": areas, "units": by_unit, "masters": masters, "holds": holds,
            "hold_area": hold_area, "rows": len(rows)}


def dump_routed(odb, out, log):
    if not os.path.exists(odb):
        raise SizeError(f"missing database {odb}")
    environment = dict(os.environ, SIZE_ODB=odb, SIZE_OUT=out)
    with open(log, "w") as output:
        status = subprocess.call(["openroad", "-no_init", "-exit", "-python",
                                  os.path.join(ROOT, "scripts", "size_routed.py")],
                                 env=environment, stdout=output, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(out):
        raise SizeError(f"size_routed.py failed on {odb} (status {status}, log {log})")


def lane_port_directions(netlist):
    directions = {}
    for bit, direction in netlist.ports.items():
        directions[re.sub(r"\[\d+\]$", "", bit)] = direction
    return directions


def number(value):
    return f"{value:,}"


def unit_table(lines, title, units, counts, ties, extra=None):
    lines.append(title)
    lines.append(f"  {'unit':46s} {'logic':>7s} {'flops':>7s} {'gates':>7s} {'total':>7s}")
    total = collections.Counter()
    for unit, _ in units:
        row = counts.get(unit, collections.Counter())
        cells = row["logic"] + row["flops"] + row["clock gates"]
        total.update(row)
        lines.append(f"  {unit:46s} {number(row['logic']):>7s} {number(row['flops']):>7s} "
                     f"{number(row['clock gates']):>7s} {number(cells):>7s}")
    all_cells = total["logic"] + total["flops"] + total["clock gates"]
    if ties is not None:
        lines.append(f"  {'tie cells':46s} {'':>7s} {'':>7s} {'':>7s} {number(ties):>7s}")
        all_cells += ties
    for label, count in (extra or []):
        lines.append(f"  {label:46s} {'':>7s} {'':>7s} {'':>7s} {number(count):>7s}")
        all_cells += count
    lines.append(f"  {'total':46s} {number(total['logic']):>7s} {number(total['flops']):>7s} "
                 f"{number(total['clock gates']):>7s} {number(all_cells):>7s}")
    return all_cells


def kind_table(lines, title, routed):
    lines.append(title)
    lines.append(f"  {'kind':28s} {'cells':>8s} {'um2':>9s}  masters")
    placed = 0
    for kind in PLACED_KINDS + ["macros", "taps and end caps", "fill"]:
        count = routed["kinds"].get(kind, 0)
        top = ", ".join(f"{master} {count}" for master, count in routed["masters"][kind].most_common(3))
        lines.append(f"  {kind:28s} {number(count):>8s} {routed['areas'][kind]:9.1f}  {top}")
        if kind in PLACED_KINDS:
            placed += count
        if kind == PLACED_KINDS[-1]:
            lines.append(f"  {'standard cells, placed':28s} {number(placed):>8s}")
    if sum(routed["kinds"].values()) != routed["rows"]:
        raise SizeError("routed kinds do not add up to the instance count")
    return placed


def hold_table(lines, title, routed):
    lines.append(title)
    for kind, count in routed["holds"].most_common():
        lines.append(f"  {kind:44s} {number(count):>6s} {routed['hold_area'][kind]:8.1f} um2")
    if any(kind.startswith("other") for kind in routed["holds"]):
        raise SizeError("hold buffers on paths of no known kind (listed above as other)")


def report(args):
    directions = read_lef_directions(kit_lefs())
    lane_netlist = Netlist(args.lane_netlist)
    directions["tfe_lane"] = lane_port_directions(lane_netlist)
    top_netlist = Netlist(args.top_netlist)
    top = attribute(top_netlist, directions, TOP_UNITS, TOP_PORTS, TOP_MACRO_PINS)
    lane = attribute(lane_netlist, directions, LANE_UNITS, LANE_PORTS, {})
    detail = attribute(top_netlist, directions, TOP_DETAIL, TOP_PORTS, TOP_MACRO_PINS)

    os.makedirs(args.work, exist_ok=True)
    routed = {}
    for level, odb, tsv in (("top", args.top_odb, args.top_routed), ("lane", args.lane_odb, args.lane_routed)):
        if not tsv:
            tsv = os.path.join(args.work, f"{level}_routed.tsv")
            dump_routed(odb, tsv, os.path.join(args.work, f"{level}_routed.log"))
        synthesized, units = (top, TOP_UNITS) if level == "top" else (lane, LANE_UNITS)
        routed[level] = classify_routed(read_routed(tsv), synthesized, units, tsv)

    lines = [f"Size report, written by scripts/size_report.py", f"top netlist  {args.top_netlist}",
             f"lane netlist {args.lane_netlist}", f"top database  {args.top_odb}",
             f"lane database {args.lane_odb}", ""]
    lines.append("Registers and clock gates are counted by instance name. A logic cell goes with the unit of its "
                 "nearest loads")
    lines.append("towards a register, SRAM or lane pin or output port (fewest logic levels), by majority and then "
                 "by table order.")
    lines.append("SRAMs and lanes are not counted as cells.")
    lines.append("")
    top_cells = unit_table(lines, f"courser_tfe synthesized, by unit", TOP_UNITS, top["counts"], top["ties"])
    lines.append(f"  logic by name {top['named_logic']}, by nearest loads {number(top['cone_logic'])} "
                 f"(up to {top['depth']} levels), nearest loads in more than one unit {number(top['shared'])}, "
                 f"split evenly {number(top['even'])}")
    lines.append(f"  macros: {', '.join(f'{cell} {count}' for cell, count in sorted(top['macros'].items()))}")
    lines.append("")
    groups = [(unit, pattern) for unit, pattern in TOP_DETAIL if unit.startswith("register file: ")]
    unit_table(lines, "courser_tfe register file synthesized, by register group (the same rule)", groups,
               detail["counts"], None)
    lines.append("")
    lane_cells = unit_table(lines, "tfe_lane synthesized, by unit", LANE_UNITS, lane["counts"], lane["ties"])
    lines.append(f"  logic by name {lane['named_logic']}, by nearest loads {number(lane['cone_logic'])} "
                 f"(up to {lane['depth']} levels), nearest loads in more than one unit {number(lane['shared'])}, "
                 f"split evenly {number(lane['even'])}")
    lines.append("")
    top_placed = kind_table(lines, "courser_tfe routed, by kind", routed["top"])
    lines.append("")
    lane_placed = kind_table(lines, "tfe_lane routed, by kind", routed["lane"])
    lines.append("")
    for level, units, name in (("top", TOP_UNITS, "courser_tfe"), ("lane", LANE_UNITS, "tfe_lane")):
        flow = [(kind, routed[level]["kinds"].get(kind, 0)) for kind in FLOW_KINDS]
        unit_table(lines, f"{name} routed, by unit (cells of synthesis and their gate clones; the flow's cells "
                   "below)", units, routed[level]["units"], None, flow)
        lines.append("")
    hold_table(lines, "courser_tfe hold buffers, by the path they sit on", routed["top"])
    lines.append("")
    hold_table(lines, "tfe_lane hold buffers, by the path they sit on", routed["lane"])
    lines.append("")
    lines.append("whole block, eight lanes and the top")
    lines.append(f"  synthesized {number(8 * lane_cells + top_cells)} (8 x {number(lane_cells)} + "
                 f"{number(top_cells)})")
    lines.append(f"  routed      {number(8 * lane_placed + top_placed)} (8 x {number(lane_placed)} + "
                 f"{number(top_placed)}), taps and fill not counted")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")


def self_test(args):
    cases = [
        ("unknown unit", os.path.join(ROOT, "tests", "cases", "size_unknown_unit.v"), None, "belongs to no unit"),
        ("unparsable line", os.path.join(ROOT, "tests", "cases", "size_bad_line.v"), None, "cannot parse"),
        ("unknown routed kind", None, os.path.join(ROOT, "tests", "cases", "size_unknown_kind.tsv"),
         "of no known kind"),
    ]
    directions = read_lef_directions(kit_lefs())
    failed = 0
    for label, netlist_path, routed_path, expected in cases:
        try:
            if netlist_path:
                attribute(Netlist(netlist_path), directions, TOP_UNITS, TOP_PORTS, {})
            else:
                netlist = Netlist(os.path.join(ROOT, "tests", "cases", "size_good.v"))
                synthesized = attribute(netlist, directions, TOP_UNITS, TOP_PORTS, {})
                classify_routed(read_routed(routed_path), synthesized, TOP_UNITS, routed_path)
            print(f"self-test: {label}: not refused")
            failed += 1
        except SizeError as error:
            if expected not in str(error):
                print(f"self-test: {label}: refused for another reason: {error}")
                failed += 1
            else:
                print(f"self-test: {label}: refused ({error})")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/courser_tfe/1_synth.v")
    parser.add_argument("--lane-netlist", default="build/tfe_lane/synth.v")
    parser.add_argument("--top-odb", default="build/courser_tfe/6_final.odb")
    parser.add_argument("--lane-odb", default="build/tfe_lane/6_final.odb")
    parser.add_argument("--top-routed", help="instance list already written by size_routed.py")
    parser.add_argument("--lane-routed", help="instance list already written by size_routed.py")
    parser.add_argument("--work", default="build/checks/size")
    parser.add_argument("--out", default="build/checks/size/size.txt")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            failed = self_test(args)
            if failed:
                print(f"size report self-test: {failed} bad inputs not refused")
                return 1
            print("size report self-test: every bad input refused")
            return 0
        report(args)
    except SizeError as error:
        print(f"size report: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
