"""Router V1 cuts at the clock gates of a routed top

The kit's clock gates draw V1 cuts in their pins, off the routing grid, and the technology LEF gives V1 only
its 18 nm spacing along a track, not the deck's 23 nm corner to corner (V1.S.2). The top's detailed route
covers the DC gates with a V1 obstruction so that the router reaches them on their M2 bars. This report
counts, on a routed database, the router's V1 cuts inside a DC gate's outline and every router cut that
stands under 23 nm corner to corner from a gate's own cut. It fails when either count is not zero.

Usage: openroad -no_init -exit -python scripts/gate_v1_report.py   (with GATE_V1_ODB set to the database)
With GATE_V1_SELF_TEST=1 one router cut is added, 14 nm right of and above the CLK cut of the first DC gate,
and the report must fail.
"""
import math
import os
import sys

import odb

V1_CORNER_SPACING = 23  # nm, the deck's V1.S.2

path = os.environ.get("GATE_V1_ODB", "")
if not path or not os.path.exists(path):
    print(f"gate_v1_report: FAIL, no database '{path}'")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
nm = dbu / 1000.0
binsize = 500


def placed(inst, x0, y0, x1, y1):
    box = inst.getBBox()
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    orient = inst.getOrient()
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"gate_v1_report: FAIL, {inst.getName()} has orientation {orient}")
    return (box.xMin() + x0, box.yMin() + y0, box.xMin() + x1, box.yMin() + y1)


gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
gate_cuts = []
for inst in gates:
    for mterm in inst.getMaster().getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "V1":
                    gate_cuts.append(placed(inst, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                     + (f"{inst.getName()}/{mterm.getName()}",))

router_cuts = {}
count = 0
decoder_ops = odb.dbWireDecoder
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    while True:
        op = decoder.next()
        if op == decoder_ops.END_DECODE:
            break
        if op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
            point = decoder.getPoint()
            x, y = point[0], point[1]
        elif op in (decoder_ops.TECH_VIA, decoder_ops.VIA):
            via = decoder.getTechVia() if op == decoder_ops.TECH_VIA else decoder.getVia()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == "V1":
                    cut = (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax(), net.getName())
                    router_cuts.setdefault((cut[0] // binsize, cut[1] // binsize), []).append(cut)
                    count += 1


if os.environ.get("GATE_V1_SELF_TEST") == "1":
    first = next((cut for cut in gate_cuts if "DC_" in block.findInst(cut[4].rsplit("/", 1)[0]).getMaster().getName()
                  and cut[4].endswith("/CLK")), None)
    if first is None:
        print("gate_v1_report: FAIL, no DC gate for the self-test")
        sys.exit(1)
    step = round(14 * nm)
    side = first[2] - first[0]
    cut = (first[2] + step, first[3] + step, first[2] + step + side, first[3] + step + side, "self_test")
    router_cuts.setdefault((cut[0] // binsize, cut[1] // binsize), []).append(cut)
    print(f"self-test: a router cut added beside {first[4]}")


def near(x0, y0, x1, y1):
    for i in range(x0 // binsize - 1, x1 // binsize + 2):
        for j in range(y0 // binsize - 1, y1 // binsize + 2):
            yield from router_cuts.get((i, j), [])


inside = 0
for inst in gates:
    if "DC_" not in inst.getMaster().getName():
        continue
    box = inst.getBBox()
    for x0, y0, x1, y1, _ in near(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
        if x1 > box.xMin() and x0 < box.xMax() and y1 > box.yMin() and y0 < box.yMax():
            inside += 1

close = 0
for a0, b0, a1, b1, pin in gate_cuts:
    for x0, y0, x1, y1, net in near(a0, b0, a1, b1):
        dx = max(0, x0 - a1, a0 - x1)
        dy = max(0, y0 - b1, b0 - y1)
        distance = math.hypot(dx, dy) / nm
        if dx > 0 and dy > 0 and distance < V1_CORNER_SPACING:
            close += 1
            print(f"close: {pin} cut at ({a0 / dbu:.3f}, {b0 / dbu:.3f}) um, router V1 of {net} at "
                  f"({x0 / dbu:.3f}, {y0 / dbu:.3f}) um, {distance:.1f} nm corner to corner")

dc_gates = sum("DC_" in inst.getMaster().getName() for inst in gates)
print(f"clock gates {len(gates)} ({dc_gates} DC), their V1 cuts {len(gate_cuts)}, router V1 cuts {count}")
print(f"router V1 cuts inside a DC gate's outline: {inside}")
print(f"router V1 cuts under {V1_CORNER_SPACING} nm corner to corner from a gate's cut: {close}")
if count == 0:
    print("gate_v1_report: FAIL, the database has no routed V1 cut")
    sys.exit(1)
if inside or close:
    print("gate_v1_report: FAIL")
    sys.exit(1)
print("gate_v1_report: PASS")
