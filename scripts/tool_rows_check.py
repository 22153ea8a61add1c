#!/usr/bin/env python3
"""Failing endpoints under the slack items of the pending list's tool rows, against the lane ports the rows name."""
import argparse
import fnmatch
import json
import os
import re
import sys

# The rows name the lanes' 2,056 sample and 32 scan inputs in hold, and 264 Farrow and 32 scan outputs in output setup
BIT_255 = r"([1-9]?[0-9]|1[0-9][0-9]|2[0-4][0-9]|25[0-5])"
BIT_31 = r"([12]?[0-9]|3[01])"
ALLOWED = {
    "hold": re.compile(rf"u_lane[0-7]/(smp_data\[{BIT_255}\]|smp_valid|scan_in\[[0-3]\])"),
    "output_setup": re.compile(rf"lane[0-7]_frw_(word\[{BIT_31}\]|strobe)|scan_out\[{BIT_31}\]"),
}

# Record kinds of sign-off's sta.tsv, as written by signoff 1.6d for the lane and the top
RECORDS = {"sdc", "call", "cell_arc", "cell", "macro_pin", "loaded", "slack", "worst", "clock", "sink", "register", "width",
           "nearest", "reference", "port", "end"}
CHECK_KINDS = {"setup": ("max", "setup"), "output setup": ("max", "setup"), "recovery": ("max", "recovery"),
               "hold": ("min", "hold"), "output hold": ("min", "hold"), "removal": ("min", "removal")}

NUMBER = r"-?\d+(?:\.\d+)?(?:e[+-]?\d+)?"
ITEM_TEXT = re.compile(rf"^(?P<slack>{NUMBER}) ns \(at least (?P<bar>{NUMBER})\), (?P<start>\S+) to (?P<end>\S+)"
                       rf"(?:; (?P<missing>\d+) of (?P<total>\d+) endpoints miss, by (?P<tns>{NUMBER}) ns in all)?$")
SHOWN = 20


class CheckError(Exception):
    pass


def rounded_to(value, text, count):
    """value agrees with a figure that report.json gives to the decimals of text"""
    decimals = len(text.split(".")[1]) if "." in text else 0
    return abs(value - float(text)) <= 0.5 * 10 ** -decimals + 1e-6 * count


def read_pending(path, design):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise CheckError(f"{path} is missing or unreadable ({error.strerror})")

    rows = []
    for number, text in enumerate(lines, 1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        if len(fields) < 2 or not fields[1].startswith("tool:"):
            continue
        parts = fields[0].split(":", 2)
        if len(parts) < 2:
            raise CheckError(f"{path}:{number}: unparsed key: {fields[0]}")
        name, check = parts[0], parts[1]
        if check != "slack":
            continue
        if not (fnmatch.fnmatchcase(design, name) or design.startswith(name + "-")):
            continue
        rows.append((fields[0], parts[2] if len(parts) == 3 else "*"))
    return rows


def read_report(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        raise CheckError(f"{path} is missing or unreadable ({error.strerror})")
    except ValueError as error:
        raise CheckError(f"{path} is not JSON ({error})")

    try:
        design = report["name"]
        slack = report["checks"]["slack"]
        items = {item["name"]: item for item in slack["items"]}
    except (KeyError, TypeError):
        raise CheckError(f"{path} holds no slack check with items")
    return design, items


def read_paths(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise CheckError(f"{path} is missing or unreadable ({error.strerror})")

    rows = {}
    for number, text in enumerate(lines, 1):
        fields = text.split("\t")
        where = f"{path}:{number}"
        if fields[0] not in RECORDS:
            raise CheckError(f"{where}: unparsed line: {text[:120]}")
        if fields[0] == "end":
            if fields != ["end"] or number != len(lines):
                raise CheckError(f"{where}: unparsed line: {text[:120]}")
            continue
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[2] not in CHECK_KINDS or fields[3] not in ("0", "1") \
                or fields[1] != CHECK_KINDS[fields[2]][0] or not re.fullmatch(NUMBER, fields[4]) or not fields[5]:
            raise CheckError(f"{where}: unparsed line: {text[:120]}")
        item = ("output_" if fields[3] == "1" else "") + CHECK_KINDS[fields[2]][1]
        rows.setdefault(item, []).append((float(fields[4]), fields[4], fields[5], fields[6]))
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path}: no end line, so the file is incomplete")
    return rows


def judge(name, item, rows, paths):
    """Check the paths against sign-off's own figure for the item, and give the failing rows."""
    match = ITEM_TEXT.match(item.get("text", ""))
    if not match:
        raise CheckError(f"report.json item {name}: unparsed text: {item.get('text')}")
    if not rows:
        raise CheckError(f"{paths} has no slack rows for {name}")

    worst = float(match["slack"])
    bar = float(match["bar"])
    failing = [row for row in rows if row[0] < bar]
    least = min(rows)
    if not rounded_to(least[0], match["slack"], 1) \
            or not any(rounded_to(row[0], match["slack"], 1) and row[2] == match["end"] for row in rows):
        raise CheckError(f"{paths}: {name} worst is {least[1]} ns at {least[2]}, report.json gives "
                         f"{match['slack']} ns at {match['end']}")
    if (worst < bar) != (match["missing"] is not None):
        raise CheckError(f"report.json item {name}: unparsed text: {item['text']}")
    if match["missing"] is not None:
        tns = sum(bar - row[0] for row in failing)
        if len(failing) != int(match["missing"]) or len(rows) != int(match["total"]) \
                or not rounded_to(tns, match["tns"], len(failing)):
            raise CheckError(f"{paths}: {name} has {len(failing)} of {len(rows)} endpoints under {match['bar']} ns, "
                             f"{tns:.6f} ns in all, report.json gives {match['missing']} of {match['total']}, "
                             f"{match['tns']} ns")
    return failing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off's output folder, with report.json and timing/")
    parser.add_argument("--pending", required=True, help="the pending list")
    args = parser.parse_args()

    failures = []
    counts = []
    try:
        design, items = read_report(os.path.join(args.run, "report.json"))

        # items under the tool rows, each once
        waived = {}
        for key, pattern in read_pending(args.pending, design):
            names = [name for name in items if fnmatch.fnmatchcase(name, pattern)]
            if not names:
                raise CheckError(f"pending row {key} matches no slack item of report.json")
            for name in names:
                waived.setdefault(name, key)

        tables = {}
        for name, key in waived.items():
            parts = name.split("/")
            if len(parts) != 3 or parts[0] not in ALLOWED:
                raise CheckError(f"pending row {key}: item {name} has no set of allowed endpoints")
            kind, mode, corner = parts
            paths = os.path.join(args.run, "timing", mode, corner, "sta.tsv")
            if paths not in tables:
                tables[paths] = read_paths(paths)
            failing = judge(name, items[name], tables[paths].get(kind, []), paths)
            outside = [row for row in failing if not ALLOWED[kind].fullmatch(row[2])]
            for _, text, endpoint, start in outside[:SHOWN]:
                failures.append(f"FAIL {kind} {mode} {corner}: {endpoint} at {text} ns (from {start}) "
                                f"is not a lane port that the tool row names")
            if len(outside) > SHOWN:
                failures.append(f"FAIL {kind} {mode} {corner}: and {len(outside) - SHOWN} more such endpoints")
            counts.append((name, len(failing), len(outside)))
    except CheckError as error:
        print(f"ERROR {error}")
        print("TOOL ROWS CHECK FAIL")
        return 2

    for line in failures:
        print(line)
    if failures:
        summary = ", ".join(f"{name} {outside} of {failing}" for name, failing, outside in counts if outside)
        print(f"TOOL ROWS CHECK FAIL {design}, failing endpoints outside the named lane ports: {summary}")
        return 1
    summary = ", ".join(f"{name} {failing}" for name, failing, _ in counts) or "no tool rows under slack"
    print(f"TOOL ROWS CHECK PASS {design}, failing endpoints by item, all named lane ports: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
