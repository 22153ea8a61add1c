#!/usr/bin/env python3
# Power by mode, level and group, and static drop per rail in func_a and shift, from sign-off's
# power runs and our own shift run
import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCAN_PERIOD_NS = 5.0
LANES = 8


class FigureError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise FigureError(f"unparsed figure '{text}' in {where}")


def sram_extra_mw(limits):
    table = tomllib.load(open(limits, "rb")).get("power", {}).get("macro_mw", {})
    if "fakeram_256x64" not in table:
        raise FigureError(f"no macro_mw for fakeram_256x64 in {limits}")
    return float(table["fakeram_256x64"])


def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise FigureError(f"missing {path}")
    report = json.load(open(path))
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise FigureError(f"{path} has no passed power check")
    figures = {}
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "macro_power_mw", "workload_ns"):
        value = power.get("figures", {}).get(key, {}).get("value")
        if value is None:
            raise FigureError(f"{path} gives no {key}")
        figures[key] = float(value)
    texts = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    match = re.match(r"^[\d.]+ mW on the run (\S+), mode (\w+), corner (\w+)", texts[0] if texts else "")
    if not match:
        raise FigureError(f"{path}: unparsed power total {texts}")
    figures["run"], figures["mode"], figures["corner"] = match.groups()
    notes = " ".join(power.get("notes", []))
    window = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", notes)
    figures["window"] = (float(window.group(1)), float(window.group(2))) if window else None
    figures["notes"] = power.get("notes", [])
    ir = report.get("checks", {}).get("ir")
    figures["ir"] = {}
    if ir:
        for item in ir.get("items", []):
            found = re.match(r"^drop/(\w+)$", item.get("name", ""))
            percent = re.match(r"^([\d.]+) %", item.get("text", ""))
            if found and percent:
                figures["ir"][found.group(1)] = float(percent.group(1))
    return figures


def clock_cells_from_log(path):
    if not os.path.isfile(path):
        raise FigureError(f"missing {path}")
    cells = set()
    for line in open(path):
        match = re.match(r"^GROUP clock (\S+)", line)
        if match:
            cells.add(match.group(1))
    if not cells:
        raise FigureError(f"no clock cells in {path}")
    return cells


def read_instances_tsv(path):
    """Rows of sign-off's power/instances.tsv as (instance, cell, internal, switching, leakage) in mW."""
    if not os.path.isfile(path):
        raise FigureError(f"missing {path}")
    rows = []
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise FigureError(f"unexpected header in {path}: {header}")
        for fields in reader:
            if len(fields) != 6:
                raise FigureError(f"unparsed line in {path}: {fields}")
            values = [number(field, path) * 1e3 for field in fields[2:5]]
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise FigureError(f"no instances in {path}")
    return rows


def read_instances_report(path, cells):
    """report_power -instances of our own run, as (instance, cell, internal, switching, leakage) in mW."""
    if not os.path.isfile(path):
        raise FigureError(f"missing {path}")
    rows = []
    started = False
    for line in open(path):
        if line.startswith("-----"):
            started = True
            continue
        if not started or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            raise FigureError(f"unparsed line in {path}: {line.strip()}")
        name = fields[4].replace("\\", "")
        values = [number(field, path) * 1e3 for field in fields[:3]]
        rows.append((name, cells.get(name, ""), *values))
    if not rows:
        raise FigureError(f"no instances in {path}")
    return rows


def blank():
    return {"dynamic": 0.0, "leakage": 0.0}


def add(group, internal, switching, leakage):
    group["dynamic"] += internal + switching
    group["leakage"] += leakage


def split_lane(rows, clock_cells):
    groups = {"logic": blank(), "clock network": blank()}
    for name, _, internal, switching, leakage in rows:
        add(groups["clock network" if name in clock_cells else "logic"], internal, switching, leakage)
    return groups


def total(groups):
    return sum(group["dynamic"] + group["leakage"] for group in groups.values())


def command_lane(run):
    figures = read_report(run)
    rows = read_instances_tsv(os.path.join(run, "power/instances.tsv"))
    groups = split_lane(rows, clock_cells_from_log(os.path.join(run, "power/clocks.log")))
    if abs(total(groups) - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        raise FigureError(f"{run}: instances add to {total(groups):.3f} mW, the report gives {figures['power_mw']:.3f}")
    return figures, groups, rows


def command_top(run, lane_figures, sram_mw):
    figures = read_report(run)
    rows = read_instances_tsv(os.path.join(run, "power/instances.tsv"))
    clock_cells = clock_cells_from_log(os.path.join(run, "power/clocks.log"))
    groups = {"lanes": blank(), "top logic": blank(), "clock network": blank(), "SRAMs": blank()}
    lanes = srams = 0
    for name, cell, internal, switching, leakage in rows:
        if cell == "tfe_lane":
            lanes += 1
        elif cell == "fakeram_256x64":
            srams += 1
            add(groups["SRAMs"], internal + sram_mw, switching, leakage)
        else:
            add(groups["clock network" if name in clock_cells else "top logic"], internal, switching, leakage)
    if lanes != LANES:
        raise FigureError(f"{run}: {lanes} lanes in the instances")
    lane_leakage = lane_figures["leakage_power_mw"]
    add(groups["lanes"], lanes * (lane_figures["power_mw"] - lane_leakage), 0.0, lanes * lane_leakage)
    # The lanes must count at the figure of the lane run given, which also shows that the
    # configuration's [[macro]] report reached the command.
    if abs(total(groups) - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        raise FigureError(f"{run}: groups add to {total(groups):.3f} mW with lanes at {lane_figures['power_mw']:.3f} mW, "
                          f"the report gives {figures['power_mw']:.3f}")
    return figures, groups, rows, srams


def own_shift(work, sram_mw):
    activity = os.path.join(work, "activity.tsv")
    if not os.path.isfile(activity):
        raise FigureError(f"missing {activity}")
    window = None
    toggles = 0.0
    for line in open(activity):
        if line.startswith("# window_ns"):
            window = number(line.split()[2], activity)
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise FigureError(f"unparsed line in {activity}: {line.strip()}")
        toggles += number(fields[1], activity)
    if not window or toggles <= 0.0:
        raise FigureError(f"no activity in {activity}")
    masters = {}
    outputs = {}
    for netlist in ("courser_tfe.v", "tfe_lane.v"):
        path = os.path.join(work, netlist)
        if not os.path.isfile(path):
            raise FigureError(f"missing {path}")
        text = open(path).read()
        for cell, name in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", text, re.M):
            masters[name] = cell
        outputs[netlist] = re.findall(r"^\s*SDFH\w+\s+\S+\s*\([^;]*?\.QN\(\\?([^\s)]+)", text, re.M)
    # Steady shift: every scan flop of the top and of each lane must toggle in the window.
    flop_nets = outputs["courser_tfe.v"] + [f"u_lane{k}/{net}" for k in range(LANES) for net in outputs["tfe_lane.v"]]
    densities = {}
    for line in open(activity):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 3:
            densities[fields[0]] = float(fields[1])
    still = [net for net in flop_nets if densities.get(net, 0.0) <= 0.0]
    if not flop_nets or still:
        raise FigureError(f"{len(still)} of {len(flop_nets)} scan flop outputs never toggle in the window, such as "
                          f"{still[:1]}")
    flop_rate = sum(densities[net] for net in flop_nets) / len(flop_nets) * SCAN_PERIOD_NS
    rows = read_instances_report(os.path.join(work, "instances.txt"), masters)
    clock_path = os.path.join(work, "clock_cells.txt")
    if not os.path.isfile(clock_path):
        raise FigureError(f"missing {clock_path}")
    clock_cells = {line.strip().replace("\\", "") for line in open(clock_path) if line.strip()}
    if not clock_cells:
        raise FigureError(f"no clock cells in {clock_path}")
    lanes = {f"u_lane{k}": [] for k in range(LANES)}
    top = {"lanes": blank(), "top logic": blank(), "clock network": blank(), "SRAMs": blank()}
    top_rows = []
    srams = 0
    for row in rows:
        name, cell, internal, switching, leakage = row
        lane, slash, inner = name.partition("/")
        if slash:
            if lane not in lanes:
                raise FigureError(f"instance {name} is in no lane")
            lanes[lane].append((inner, cell, internal, switching, leakage))
            add(top["lanes"], internal, switching, leakage)
            continue
        if masters.get(name) == "fakeram_256x64":
            srams += 1
            add(top["SRAMs"], internal + sram_mw, switching, leakage)
            top_rows.append((name, cell, internal + sram_mw, switching, leakage))
            continue
        add(top["clock network" if name in clock_cells else "top logic"], internal, switching, leakage)
        top_rows.append(row)
    if srams != 8:
        raise FigureError(f"{srams} SRAMs in {work}/instances.txt")
    lane_clock = {name.partition("/")[2] for name in clock_cells if name.startswith("u_lane0/")}
    per_lane = {}
    for lane, lane_rows in lanes.items():
        if not lane_rows:
            raise FigureError(f"no instances of {lane} in {work}/instances.txt")
        per_lane[lane] = (split_lane(lane_rows, lane_clock), lane_rows)
    report = os.path.join(work, "report_power.txt")
    reported = None
    if os.path.isfile(report):
        for line in open(report):
            if line.startswith("Total"):
                reported = number(line.split()[4], report) * 1e3
    if reported is None:
        raise FigureError(f"no total in {report}")
    if abs(total(top) - srams * sram_mw - reported) > 0.001 * reported:
        raise FigureError(f"{work}: instances add to {total(top) - srams * sram_mw:.3f} mW, report_power gives {reported:.3f}")
    if min(group["dynamic"] for group in top.values()) <= 0.0:
        raise FigureError(f"{work}: a group has no switching power in shift")
    return top, per_lane, top_rows, window, srams, (len(flop_nets), flop_rate)


def write_power_table(path, rows, lanes=None):
    with open(path, "w") as table:
        for name, cell, internal, switching, leakage in rows:
            if cell == "tfe_lane":
                continue
            table.write(f"{name}\t{(internal + switching + leakage) * 1e-3:.6e}\n")
        for name, milliwatts in (lanes or {}).items():
            table.write(f"{name}\t{milliwatts * 1e-3:.6e}\n")


def bump_sources(bumps, path):
    sources = tomllib.load(open(bumps, "rb")).get("power", {}).get("sources", {})
    with open(path, "w") as output:
        for net in ("VDD", "VSS"):
            points = sources.get(net, [])
            if not points:
                raise FigureError(f"no {net} sources in {bumps}")
            for layer, x, y in points:
                output.write(f"{net} {x} {y}\n")


def run_ir(case, odb, table, net, sources, work):
    out = os.path.join(work, f"{case}_{net}")
    environment = dict(os.environ, IR_ODB=odb, IR_POWER=table, IR_NET=net, IR_OUT=out, IR_SOURCES=sources or "")
    log = out + ".log"
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(ROOT, "scripts/power_ir.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    match = re.search(r"^drop (\w+) ([\d.]+) mV ([\d.]+) %$", text, re.M)
    if status != 0 or not match or match.group(1) != net:
        raise FigureError(f"no drop from {log}")
    loads = re.search(r"^loads \d+ instances, ([\d.]+) mW$", text, re.M)
    return float(match.group(3)), float(loads.group(1)) if loads else None


def row_text(level, group, values, source):
    return (f"{level:<6} {group:<15} {values['dynamic']:>10.3f} {values['leakage']:>9.3f} "
            f"{values['dynamic'] + values['leakage']:>9.3f}  {source}")


def collect(args):
    sram_mw = sram_extra_mw(args.limits)
    lines = []
    modes = {}
    for mode in ("func_a", "func_b"):
        lane_figures, lane_groups, lane_rows = command_lane(args.lane_run[mode])
        top_figures, top_groups, top_rows, srams = command_top(args.top_run[mode], lane_figures, sram_mw)
        for figures in (lane_figures, top_figures):
            if figures["mode"] != mode or figures["corner"] != "TT":
                raise FigureError(f"a run meant for {mode} at TT measured {figures['mode']} at {figures['corner']}")
        modes[mode] = (lane_groups, top_groups, "sign-off power check", lane_figures, top_figures, lane_rows, top_rows)
    top_shift, per_lane, shift_rows, window, _, (flop_count, flop_rate) = own_shift(args.shift, sram_mw)
    lane_totals = {lane: total(groups) for lane, (groups, _) in per_lane.items()}
    worst_lane = max(lane_totals, key=lane_totals.get)
    mean_lane = {group: {key: sum(per_lane[lane][0][group][key] for lane in per_lane) / LANES
                         for key in ("dynamic", "leakage")} for group in ("logic", "clock network")}
    modes["shift"] = (mean_lane, top_shift, "own script (scripts/power_shift.py)", None, None,
                      per_lane[worst_lane][1], shift_rows)

    lines.append("Power at TT in mW; dynamic is internal and switching power; leakage apart")
    lines.append(f"{'level':<6} {'group':<15} {'dynamic':>10} {'leakage':>9} {'total':>9}  source")
    for mode, (lane_groups, top_groups, source, *_rest) in modes.items():
        lines.append(f"mode {mode}")
        for group, values in lane_groups.items():
            lines.append(row_text("lane", group, values, source))
        lines.append(row_text("lane", "total", {"dynamic": sum(v["dynamic"] for v in lane_groups.values()),
                                                 "leakage": sum(v["leakage"] for v in lane_groups.values())}, source))
        for group, values in top_groups.items():
            lines.append(row_text("top", group, values, source))
        lines.append(row_text("top", "total", {"dynamic": sum(v["dynamic"] for v in top_groups.values()),
                                                "leakage": sum(v["leakage"] for v in top_groups.values())}, source))
    for mode in ("func_a", "func_b"):
        lane_figures, top_figures = modes[mode][3], modes[mode][4]
        span = lane_figures["window"]
        span = f"{span[0]:.3f} to {span[1]:.3f} ns" if span else f"the whole run, {lane_figures['workload_ns']:.3f} ns"
        lines.append(f"activity {mode}: bench run {lane_figures['run']}, {span}; lane clock network "
                     f"{lane_figures['clock_power_mw']:.3f} mW, top clock network {top_figures['clock_power_mw']:.3f} mW "
                     f"in the command's figures")
    lines.append(f"activity shift: random data through all 40 chains at scan_clk 5 ns, scan_en and test_mode high, "
                 f"other clocks held, {window:.3f} ns of steady shift, all {flop_count} scan flops toggling "
                 f"{flop_rate:.3f} times a cycle on average; lanes {min(lane_totals.values()):.3f} to "
                 f"{max(lane_totals.values()):.3f} mW each, the worst {worst_lane}")
    lines.append(f"SRAMs include {sram_mw:.1f} mW each from power.macro_mw, as the command counts them")

    # Static drop, the same script on both modes
    os.makedirs(args.ir_work, exist_ok=True)
    sources = os.path.join(args.ir_work, "bumps.txt")
    bump_sources(args.bumps, sources)
    jobs = []
    tables = {}
    for mode in ("func_a", "shift"):
        lane_groups, top_groups, _, lane_figures, _, lane_rows, top_rows = modes[mode]
        lane_table = os.path.join(args.ir_work, f"lane_{mode}.tsv")
        write_power_table(lane_table, lane_rows)
        if mode == "func_a":
            lane_power = {f"u_lane{k}": lane_figures["power_mw"] for k in range(LANES)}
            top_rows = [(name, cell, internal + (sram_mw if cell == "fakeram_256x64" else 0.0), switching, leakage)
                        for name, cell, internal, switching, leakage in top_rows]
        else:
            lane_power = lane_totals
        top_table = os.path.join(args.ir_work, f"top_{mode}.tsv")
        write_power_table(top_table, top_rows, lane_power)
        tables[mode] = (lane_table, top_table)
        for net in ("VDD", "VSS"):
            jobs.append((f"lane_{mode}", args.lane_odb, lane_table, net, None))
            jobs.append((f"top_{mode}", args.top_odb, top_table, net, sources))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_ir, *job, args.ir_work): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            case, _, _, net, _ = futures[future]
            results[(case, net)] = future.result()
    lines.append("Static drop at TT in % of 0.70 V, our own script (scripts/power_ir.tcl) on both modes")
    lines.append(f"{'level':<6} {'mode':<7} {'VDD':>7} {'VSS':>7} {'load mW':>9}  sign-off ir (func_a)")
    for level in ("lane", "top"):
        for mode in ("func_a", "shift"):
            vdd, load = results[(f"{level}_{mode}", "VDD")]
            vss, _ = results[(f"{level}_{mode}", "VSS")]
            reference = "-"
            if mode == "func_a":
                figures = modes["func_a"][3 if level == "lane" else 4]["ir"]
                if "VDD" not in figures or "VSS" not in figures:
                    raise FigureError(f"the {level} func_a run gives no ir figures")
                reference = f"{figures['VDD']:.3f} / {figures['VSS']:.3f}"
            lines.append(f"{level:<6} {mode:<7} {vdd:>7.3f} {vss:>7.3f} {load:>9.3f}  {reference}")
    drops = []
    for level, index in (("lane", 3), ("top", 4)):
        figures = modes["func_b"][index]["ir"]
        if "VDD" not in figures or "VSS" not in figures:
            raise FigureError(f"the {level} func_b run gives no ir figures")
        drops.append(f"{level} {figures['VDD']:.3f} / {figures['VSS']:.3f}")
    lines.append("sign-off ir in func_b (VDD / VSS): " + ", ".join(drops))
    return lines


def self_test(args):
    work = os.path.join(args.ir_work, "self_test")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    failures = []
    status = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/power_shift.py"), "--activity-only",
                             os.path.join(ROOT, "tests/cases/power_no_toggles.vcd"), "--window", "0", "500",
                             "--work", work], capture_output=True, text=True)
    if status.returncode == 0 or "no net toggles" not in status.stdout:
        failures.append("a dump with no toggles passed")
    run = os.path.join(work, "run")
    os.makedirs(os.path.join(run, "power"))
    shutil.copy(os.path.join(ROOT, "tests/cases/power_report_no_power.json"), os.path.join(run, "report.json"))
    try:
        read_report(run)
        failures.append("a report without its power check passed")
    except FigureError as error:
        if "no passed power check" not in str(error):
            failures.append(f"a report without its power check failed for another reason: {error}")
    try:
        read_instances_report(os.path.join(ROOT, "tests/cases/power_bad_instances.txt"), {})
        failures.append("an instance table with a broken line passed")
    except FigureError as error:
        if "unparsed line" not in str(error):
            failures.append(f"a broken instance table failed for another reason: {error}")
    for failure in failures:
        print(f"self-test FAIL: {failure}")
    if not failures:
        print("self-test PASS: a dump with no toggles, a report without power and a broken instance line all fail")
    return 1 if failures else 0


def write_top_config(lane_run, path):
    """Wrapper of the top's func_b configuration that counts each lane at the lane run's power."""
    figures = read_report(lane_run)
    with open(path, "w") as output:
        output.write(f"# Written by scripts/power_modes.py from {lane_run}/report.json; never edit\n"
                     'include = "signoff/courser_tfe_func_b.toml"\n\n'
                     f"[power]\nmacro_mw.tfe_lane = {figures['power_mw']:.6f}\n")
    print(f"{path}: each lane at {figures['power_mw']:.3f} mW, the {figures['mode']} run of {lane_run}")


def pairs(entries):
    table = {}
    for entry in entries:
        mode, _, path = entry.partition("=")
        table[mode] = path
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-run", action="append", default=[], metavar="MODE=DIR")
    parser.add_argument("--top-run", action="append", default=[], metavar="MODE=DIR")
    parser.add_argument("--shift", default="build/power/shift")
    parser.add_argument("--lane-odb", default="build/tfe_lane/6_final.odb")
    parser.add_argument("--top-odb", default="build/courser_tfe/6_final.odb")
    parser.add_argument("--bumps", default="signoff/courser_tfe.bumps.toml")
    parser.add_argument("--limits", default="signoff/courser_tfe.limits.toml")
    parser.add_argument("--ir-work", default="build/power/ir")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", default="build/power/power_modes.txt")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--top-config", nargs=2, metavar=("LANE_RUN", "CONFIG"),
                        help="write the top's func_b wrapper configuration from a lane run and stop")
    args = parser.parse_args()
    os.chdir(ROOT)
    if args.self_test:
        return self_test(args)
    if args.top_config:
        try:
            write_top_config(*args.top_config)
        except (FigureError, OSError, json.JSONDecodeError) as error:
            print(f"error: {error}")
            return 1
        return 0
    args.lane_run = pairs(args.lane_run)
    args.top_run = pairs(args.top_run)
    try:
        for table in (args.lane_run, args.top_run):
            if sorted(table) != ["func_a", "func_b"]:
                raise FigureError("give a lane and a top run for func_a and func_b")
        for path in (args.lane_odb, args.top_odb, args.bumps, args.limits):
            if not os.path.isfile(path):
                raise FigureError(f"missing {path}")
        lines = collect(args)
    except (FigureError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"error: {error}")
        print("POWER MODES FAIL")
        return 1
    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("POWER MODES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
