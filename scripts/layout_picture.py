# Small PNG of a level: macros as blocks, standard cells as a density map, and the routed clock nets
import struct
import sys
import zlib

# The input is a box file of scripts/layout_boxes.tcl, or a routed database, which needs OpenROAD's
# Python (openroad -python -exit scripts/layout_picture.py 6_final.odb OUT.png WIDTH) and adds the clocks
source, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640

# clk_core comes first, so the tree below the test clock mux, which scan_clk also reaches, is the core's
CLOCK_ROOTS = ("clk_core", "clk_a", "clk_b", "scan_clk")
REGISTER_PREFIXES = ("DFF", "SDF", "fakeram", "tfe_lane")


def read_boxes(path):
    rows = [line.split() for line in open(path)]
    if not rows or rows[0][0] != "die":
        sys.exit(f"{path}: no die line")
    die = tuple(map(float, rows[0][1:5]))
    boxes = [(kind, master, tuple(map(float, coords))) for kind, master, *coords in rows[1:]]
    return die, boxes, {}


# Clock nets by the port that drives them, each split into tree nets (driving further clock cells)
# and leaf nets (driving only registers, SRAMs or lanes)
def clock_nets(block):
    owner = {}
    for root in CLOCK_ROOTS:
        term = block.findBTerm(root)
        if term is None or term.getNet() is None:
            continue
        queue = [term.getNet()]
        while queue:
            net = queue.pop()
            if net.getName() in owner:
                continue
            onward = []
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master.startswith(REGISTER_PREFIXES) or inst.getMaster().isBlock():
                    continue
                if master.startswith("ICG") and iterm.getMTerm().getName() != "CLK":
                    continue
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        onward.append(output.getNet())
            owner[net.getName()] = (root, "tree" if onward else "leaf", net)
            queue.extend(onward)
    return owner


def read_database(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    scale = float(block.getDbUnitsPerMicron())
    area = block.getDieArea()
    die = (area.xMin() / scale, area.yMin() / scale, area.xMax() / scale, area.yMax() / scale)
    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        box = inst.getBBox()
        kind = "macro" if master.isBlock() else "cell"
        boxes.append((kind, master.getName(),
                      (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)))

    wires = {}
    paths = odb.dbWirePathItr()
    path_record = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for root, level, net in clock_nets(block).values():
        wire = net.getWire()
        if wire is None:
            continue
        paths.begin(wire)
        while paths.getNextPath(path_record):
            while paths.getNextShape(shape):
                rect = shape.shape
                if rect.isVia():
                    continue
                wires.setdefault((root, level), []).append(
                    (rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale))
    return die, boxes, wires


if source.endswith(".odb"):
    die, boxes, wires = read_database(source)
else:
    die, boxes, wires = read_boxes(source)

x0, y0, x1, y1 = die
scale = width / (x1 - x0)
height = max(1, int((y1 - y0) * scale))
density = [[0.0] * width for _ in range(height)]
macro = [[0] * width for _ in range(height)]
overlay = [[None] * width for _ in range(height)]


def pixels(box):
    left = max(0, int((box[0] - x0) * scale))
    right = min(width - 1, int((box[2] - x0) * scale))
    bottom = max(0, int((box[1] - y0) * scale))
    top = min(height - 1, int((box[3] - y0) * scale))
    return left, right, bottom, top


pixel_area = (1 / scale) ** 2
for kind, master, box in boxes:
    left, right, bottom, top = pixels(box)
    if kind == "macro":
        shade = 2 if master.startswith("fakeram") else 1
        for y in range(bottom, top + 1):
            for x in range(left, right + 1):
                edge = x in (left, right) or y in (bottom, top)
                macro[y][x] = 3 if edge else max(macro[y][x], shade)
    else:
        share = (box[2] - box[0]) * (box[3] - box[1]) / pixel_area
        x = min(width - 1, int(((box[0] + box[2]) / 2 - x0) * scale))
        y = min(height - 1, int(((box[1] + box[3]) / 2 - y0) * scale))
        density[y][x] += share

# Clock wiring: the sample-clock trunks and the scan branch, then the core tree above its leaf nets,
# which would cover the band. The two sample-clock trunks run 0.5 um apart in the south channel, so
# they share one colour, drawn two pixels wide.
colours = {
    ("scan_clk", "tree"): (20, 150, 60),
    ("scan_clk", "leaf"): (20, 150, 60),
    ("clk_a", "tree"): (220, 20, 30),
    ("clk_a", "leaf"): (220, 20, 30),
    ("clk_b", "tree"): (220, 20, 30),
    ("clk_b", "leaf"): (220, 20, 30),
    ("clk_core", "tree"): (110, 30, 150),
}
for key, colour in colours.items():
    grow = 0.5 / scale if key[0] != "clk_core" else 0.0
    for box in wires.get(key, []):
        left, right, bottom, top = pixels((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow))
        for y in range(bottom, top + 1):
            for x in range(left, right + 1):
                overlay[y][x] = colour

# Legend in the south-west, over the first lane columns, in a 5 x 7 pixel font
GLYPHS = {
    "a": (".....", ".....", ".###.", "....#", ".####", "#...#", ".####"),
    "b": ("#....", "#....", "####.", "#...#", "#...#", "#...#", "####."),
    "c": (".....", ".....", ".####", "#....", "#....", "#....", ".####"),
    "d": ("....#", "....#", ".####", "#...#", "#...#", "#...#", ".####"),
    "e": (".....", ".....", ".###.", "#...#", "#####", "#....", ".###."),
    "k": ("#....", "#....", "#..#.", "#.#..", "##...", "#.#..", "#..#."),
    "l": (".##..", "..#..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "n": (".....", ".....", "####.", "#...#", "#...#", "#...#", "#...#"),
    "o": (".....", ".....", ".###.", "#...#", "#...#", "#...#", ".###."),
    "r": (".....", ".....", "#.##.", "##..#", "#....", "#....", "#...."),
    "s": (".....", ".....", ".####", "#....", ".###.", "....#", "####."),
    "_": (".....", ".....", ".....", ".....", ".....", ".....", "#####"),
    " ": (".....",) * 7,
}
entries = [("clk_a and clk_b", (220, 20, 30)), ("scan_clk", (20, 150, 60)), ("clk_core", (110, 30, 150))]
if wires:
    box_left = int(0.03 * width)
    box_top = int(0.55 * height)
    box_width = 14 + 6 * max(len(text) for text, _ in entries) + 4
    box_height = 4 + 11 * len(entries)
    for y in range(box_top - box_height, box_top + 1):
        for x in range(box_left, box_left + box_width + 1):
            edge = y in (box_top - box_height, box_top) or x in (box_left, box_left + box_width)
            overlay[y][x] = (30, 40, 70) if edge else (255, 255, 255)
    for row, (text, colour) in enumerate(entries):
        base = box_top - 4 - 11 * row
        for y in range(base - 6, base + 1):
            for x in range(box_left + 3, box_left + 11):
                overlay[y][x] = colour if y in (base - 3, base - 4) else overlay[y][x]
        for index, letter in enumerate(text):
            glyph = GLYPHS[letter]
            for line in range(7):
                for column in range(5):
                    if glyph[line][column] == "#":
                        overlay[base - line][box_left + 14 + 6 * index + column] = (0, 0, 0)

# colours: lane columns light blue, SRAMs orange, outlines dark, cells grey by density
raw = bytearray()
for y in reversed(range(height)):
    raw.append(0)
    for x in range(width):
        if overlay[y][x] is not None:
            pixel = overlay[y][x]
        elif macro[y][x] == 3:
            pixel = (30, 40, 70)
        elif macro[y][x] == 2:
            pixel = (240, 160, 60)
        elif macro[y][x] == 1:
            pixel = (170, 200, 235)
        else:
            level = min(1.0, density[y][x])
            grey = int(255 - 170 * level)
            pixel = (grey, grey, grey)
        raw.extend(pixel)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"tEXt", b"Comment\0Generated by scripts/layout_picture.py from " + source.encode()))
    out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    out.write(chunk(b"IEND", b""))
