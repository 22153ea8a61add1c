#!/usr/bin/env python3
"""Summary of the lane's and the top's abstract LEFs, and its comparison with release 1.0's summary."""
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

MACROS = ("tfe_lane", "courser_tfe")
KINDS = {"library": 4, "macro": 4, "pin": 10, "obs": 7, "opening": 5}
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class LefError(Exception):
    pass


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise LefError(f"{where}: '{text}' is not a number")


def um(value):
    fixed = value.quantize(Decimal("0.001"))
    return f"{fixed if fixed == value else value.normalize():f}"


def coordinate(text, where):
    return um(number(text, where))


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        try:
            with open(path) as file:
                for line_number, text in enumerate(file, 1):
                    text = text.split("#", 1)[0]
                    self.items += [(line_number, token) for token in TOKEN.findall(text)]
        except OSError as error:
            raise LefError(f"{path} is missing or unreadable ({error.strerror})")
        self.position = 0

    def where(self):
        number = self.items[min(self.position, len(self.items)) - 1][0] if self.items else 0
        return f"{self.path}:{number}"

    def done(self):
        return self.position >= len(self.items)

    def next(self):
        if self.done():
            raise LefError(f"{self.path}: ends inside a statement")
        token = self.items[self.position][1]
        self.position += 1
        return token

    def statement(self):
        """The rest of a statement up to its semicolon."""
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        return words

    def fail(self, keyword, words=()):
        raise LefError(f"{self.where()}: unparsed statement: {' '.join([keyword, *words])}")


def shapes(tokens):
    """LAYER and RECT statements of a PORT or OBS up to its END, as (layer, x0, y0, x1, y1)."""
    found = []
    layer = None
    while True:
        keyword = tokens.next()
        if keyword == "END":
            return found
        words = tokens.statement()
        if keyword == "LAYER" and len(words) == 1:
            layer = words[0]
        elif keyword == "RECT" and len(words) == 4 and layer:
            x0, y0, x1, y1 = (number(word, tokens.where()) for word in words)
            found.append((layer, *map(um, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))))
        else:
            tokens.fail(keyword, words)


def read_macro(tokens, name, records):
    found = {}
    pins = set()
    while True:
        keyword = tokens.next()
        if keyword == "END":
            if tokens.next() != name:
                raise LefError(f"{tokens.where()}: MACRO {name} ends under another name")
            break
        if keyword == "PIN":
            pin = tokens.next()
            if pin in pins:
                raise LefError(f"{tokens.where()}: a second PIN {pin}")
            pins.add(pin)
            read_pin(tokens, name, pin, records)
            continue
        if keyword == "OBS":
            records += [("obs", name, *shape) for shape in shapes(tokens)]
            continue
        words = tokens.statement()
        if keyword in found:
            raise LefError(f"{tokens.where()}: a second {keyword} in MACRO {name}")
        if keyword in ("CLASS", "SYMMETRY", "SITE") and words:
            found[keyword] = words
        elif keyword == "FOREIGN" and len(words) in (1, 3, 4):
            found[keyword] = [words[0], *(coordinate(word, tokens.where()) for word in words[1:3]), *words[3:]]
        elif keyword == "ORIGIN" and len(words) == 2:
            found[keyword] = [coordinate(word, tokens.where()) for word in words]
        elif keyword == "SIZE" and len(words) == 3 and words[1] == "BY":
            found[keyword] = [coordinate(words[0], tokens.where()), coordinate(words[2], tokens.where())]
        else:
            tokens.fail(keyword, words)

    # LEF defaults, so that a statement left at its default reads the same as one written out
    found.setdefault("ORIGIN", ["0.000", "0.000"])
    found.setdefault("SYMMETRY", ["none"])
    if "FOREIGN" in found and len(found["FOREIGN"]) == 1:
        found["FOREIGN"] += ["0.000", "0.000"]
    if "SIZE" not in found:
        raise LefError(f"{tokens.path}: MACRO {name} has no SIZE")
    for keyword, words in sorted(found.items()):
        records.append(("macro", name, keyword, " ".join(words)))


def read_pin(tokens, macro, pin, records):
    direction, use = "-", "SIGNAL"
    found = []
    while True:
        keyword = tokens.next()
        if keyword == "END":
            if tokens.next() != pin:
                raise LefError(f"{tokens.where()}: PIN {pin} ends under another name")
            break
        if keyword == "PORT":
            found += shapes(tokens)
            continue
        words = tokens.statement()
        if keyword == "DIRECTION" and len(words) in (1, 2):
            direction = "_".join(words)
        elif keyword == "USE" and len(words) == 1:
            use = words[0]
        else:
            tokens.fail(keyword, words)
    if not found:
        raise LefError(f"{tokens.where()}: PIN {pin} has no port shape")
    records += [("pin", macro, pin, direction, use, *shape) for shape in found]


def openings(records, macro):
    """Full-height M7 stripes that no M7 obstruction touches."""
    blocked = sorted((Decimal(r[3]), Decimal(r[5])) for r in records if r[:3] == ("obs", macro, "M7"))
    if not blocked:
        return []
    width = Decimal(next(r[3] for r in records if r[:3] == ("macro", macro, "SIZE")).split()[0])
    result = []
    start = Decimal(0)
    for low, high in blocked:
        if low > start:
            result.append(("opening", macro, "M7", um(start), um(low)))
        start = max(start, high)
    if start < width:
        result.append(("opening", macro, "M7", um(start), um(width)))
    return result


def read_lef(path, macro):
    tokens = Tokens(path)
    records = []
    macros = []
    ended = False
    while not tokens.done():
        if ended:
            raise LefError(f"{tokens.where()}: text after END LIBRARY")
        keyword = tokens.next()
        if keyword == "MACRO":
            name = tokens.next()
            macros.append(name)
            read_macro(tokens, name, records)
        elif keyword == "UNITS":
            while (word := tokens.next()) != "END":
                words = tokens.statement()
                if word != "DATABASE" or len(words) != 2 or words[0] != "MICRONS":
                    tokens.fail(word, words)
                records.append(("library", macro, "UNITS", f"DATABASE MICRONS {words[1]}"))
            if tokens.next() != "UNITS":
                tokens.fail("END", ["(not UNITS)"])
        elif keyword == "END":
            if tokens.next() != "LIBRARY":
                tokens.fail("END")
            ended = True
        else:
            words = tokens.statement()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and len(words) == 1:
                records.append(("library", macro, keyword, words[0]))
            else:
                tokens.fail(keyword, words)
    if not ended:
        raise LefError(f"{path}: no END LIBRARY, the file is cut short")
    if macros != [macro]:
        raise LefError(f"{path}: macros {macros}, expected {macro} alone")
    records += openings(records, macro)
    return sorted(records, key=lambda record: list(KINDS).index(record[0]))


def read_summary(path):
    records = []
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise LefError(f"{path} is missing or unreadable ({error.strerror})")
    for number, text in enumerate(lines, 1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split(" ", 3) if text.startswith(("library ", "macro ")) else text.split()
        if fields[0] not in KINDS or len(fields) != KINDS[fields[0]] or fields[1] not in MACROS:
            raise LefError(f"{path}:{number}: unparsed line: {text}")
        records.append(tuple(fields))
    if not records:
        raise LefError(f"{path}: no records")
    return records


def group(record):
    kind, macro = record[:2]
    if kind == "pin":
        return macro, f"pin {record[2]}"
    if kind == "obs":
        return macro, f"obstruction {record[2]}"
    if kind == "opening":
        return macro, "M7 openings"
    return macro, "outline" if kind == "macro" else "library"


def within(name, before, after):
    """An obstruction below M7 that only shrank: every shape lies inside one of 1.0's on its layer.

    A top routed against 1.0's abstract then stays clear of the new one. M7 obstructions set the
    openings and must stay exact, as must pins and the outline.
    """
    if not name.startswith("obstruction ") or name == "obstruction M7" or not before or not after:
        return False

    def box(line):
        return [Decimal(value) for value in line.split()[3:7]]

    old = [box(line) for line in before]
    return all(any(o[0] <= n[0] and o[1] <= n[1] and n[2] <= o[2] and n[3] <= o[3] for o in old)
               for n in map(box, after))


def compare(reference, records):
    groups = {}
    for side, items in (("before", reference), ("after", records)):
        for record in items:
            groups.setdefault(group(record), {"before": [], "after": []})[side].append(" ".join(record))
    failures = 0
    for (macro, name), sides in sorted(groups.items()):
        before, after = sorted(sides["before"]), sorted(sides["after"])
        if before == after:
            continue
        if within(name, before, after):
            print(f"NOTE {macro} {name}: differs from 1.0, every shape inside one of 1.0's")
            continue
        failures += 1
        state = "missing" if not after else "not in 1.0" if not before else "differs from 1.0"
        print(f"FAIL {macro} {name}: {state}")
        lost = [line for line in before if line not in after]
        added = [line for line in after if line not in before]
        for label, lines in (("1.0", lost), ("now", added)):
            for line in lines[:4]:
                print(f"  {label}: {line}")
            if len(lines) > 4:
                print(f"  {label}: and {len(lines) - 4} more")

    for macro in MACROS:
        mine = [record for record in records if record[1] == macro]
        outline = {record[2]: record[3] for record in mine if record[0] == "macro"}
        shapes_found = [record for record in mine if record[0] == "pin"]
        pins = {record[2]: record[4] for record in shapes_found}
        supply = sum(1 for use in pins.values() if use in ("POWER", "GROUND"))
        layers = sorted({record[2] for record in mine if record[0] == "obs"})
        stripes = sum(1 for record in mine if record[0] == "opening")
        m7 = f"{stripes} M7 openings" if "M7" in layers else "M7 not blocked"
        print(f"{macro}: " + ", ".join(f"{key} {value}" for key, value in sorted(outline.items()))
              + f"; {len(pins)} pins ({supply} supply) with {len(shapes_found)} port shapes; obstructions on "
              f"{' '.join(layers)}; {m7}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("summary", "compare"))
    parser.add_argument("--lane", required=True, help="the lane's abstract")
    parser.add_argument("--top", required=True, help="the top's hand-off abstract")
    parser.add_argument("--reference", help="release 1.0's summary, for compare")
    parser.add_argument("--run", default="", help="run that wrote the LEFs, for the summary's header")
    parser.add_argument("--out", help="summary of the LEFs read")
    args = parser.parse_args()
    if args.action == "compare" and not args.reference:
        parser.error("compare needs --reference")

    try:
        records = read_lef(args.lane, "tfe_lane") + read_lef(args.top, "courser_tfe")
        reference = read_summary(args.reference) if args.action == "compare" else None
    except LefError as error:
        print(f"ERROR {error}")
        if args.action == "compare":
            print("ABSTRACT CHECK FAIL")
        return 2

    if args.out:
        with open(args.out, "w") as file:
            file.write(f"# Generated by scripts/abstract_check.py {args.action} from {args.lane} and {args.top}"
                       + (f" (run {args.run})" if args.run else "") + "\n")
            file.write("# Outline, pins with each port shape, obstructions and M7 openings, in um\n")
            file.write("\n".join(" ".join(record) for record in records) + "\n")
    if reference is None:
        return 0

    failures = compare(reference, records)
    if failures:
        print(f"ABSTRACT CHECK FAIL ({failures} {'difference' if failures == 1 else 'differences'} from 1.0)")
    else:
        print("ABSTRACT CHECK PASS: outline, pins and M7 openings of both abstracts as at 1.0, "
              "no obstruction beyond 1.0's")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
