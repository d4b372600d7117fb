# Placement picture (cell density) or congestion picture (global route guides), with macros and pins
# usage: draw_layout.py DB PNG [--congestion]
import struct
import sys
import zlib

import numpy as np
import odb

SCALE = 3

# Capacity left to signals after the global router's layer adjustments
ADJUSTMENT = {"M2": 0.5, "M3": 0.35, "M4": 0.2, "M5": 0.2, "M6": 0.2, "M7": 0.2}

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
congestion = "--congestion" in sys.argv[3:]
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / unit * SCALE) + 1
height = int(die.dy() / unit * SCALE) + 1


def pixel(x, y):
    return (min(int((y - die.yMin()) / unit * SCALE), height - 1), min(int((x - die.xMin()) / unit * SCALE), width - 1))


macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
if congestion:
    # Wires per gcell and layer, read from the guides, over the tracks that the
    # router may use there, shown as the worst layer of each gcell
    tech = database.getTech()
    grid = block.getGCellGrid()
    xs = list(grid.getGridX()) + [die.xMax()]
    ys = list(grid.getGridY()) + [die.yMax()]
    usage = {name: np.zeros((len(ys) - 1, len(xs) - 1)) for name in ADJUSTMENT}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            layer = guide.getLayer().getName()
            if layer not in usage:
                continue
            box = guide.getBox()
            column = np.searchsorted(xs, [box.xMin(), box.xMax() - 1], side="right") - 1
            row = np.searchsorted(ys, [box.yMin(), box.yMax() - 1], side="right") - 1
            # A guide one gcell long holds only a via or a pin's access, and no track
            across = column[1] > column[0] if guide.getLayer().getDirection() == "HORIZONTAL" else row[1] > row[0]
            if across:
                usage[layer][row[0]:row[1] + 1, column[0]:column[1] + 1] += 1
    worst = np.zeros((len(ys) - 1, len(xs) - 1))
    for name, count in usage.items():
        layer = tech.findLayer(name)
        tracks = (xs[1] - xs[0]) / layer.getPitch() * (1.0 - ADJUSTMENT[name])
        worst = np.maximum(worst, count / tracks)
    print(f"worst gcell use {worst.max():.2f} of its tracks, {np.mean(worst > 0.8) * 100:.2f}% of gcells above 0.8")
    rows = np.clip(((np.array(ys[:-1]) - die.yMin()) / unit * SCALE).astype(int), 0, height - 1)
    columns = np.clip(((np.array(xs[:-1]) - die.xMin()) / unit * SCALE).astype(int), 0, width - 1)
    # white at no use, yellow at half the tracks, red at all of them, dark red beyond
    use = worst[np.searchsorted(rows, np.arange(height), side="right") - 1][:, np.searchsorted(columns, np.arange(width), side="right") - 1]
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    image[..., 0] = (255 - 110 * np.clip(use - 1.0, 0.0, 1.0)).astype(np.uint8)
    image[..., 1] = (255 - 255 * np.clip(use, 0.0, 1.0)).astype(np.uint8)
    image[..., 2] = (255 - 255 * np.clip(2.0 * use, 0.0, 1.0)).astype(np.uint8)
else:
    # cell area per pixel
    density = np.zeros((height, width))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        density[pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)] += box.dx() * box.dy() / unit / unit
    pixel_area = 1.0 / SCALE / SCALE
    level = np.clip(density / pixel_area, 0.0, 1.0)
    kernel = np.ones(3) / 3
    level = np.apply_along_axis(lambda row: np.convolve(row, kernel, mode="same"), 1, level)
    level = np.apply_along_axis(lambda col: np.convolve(col, kernel, mode="same"), 0, level)
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    image[..., 0] = (255 - 200 * level).astype(np.uint8)
    image[..., 1] = (255 - 140 * level).astype(np.uint8)
    image[..., 2] = (255 - 40 * level).astype(np.uint8)

# core outline
core = block.getCoreArea()
for x0, y0, x1, y1 in [(core.xMin(), core.yMin(), core.xMax(), core.yMin()),
                       (core.xMin(), core.yMax(), core.xMax(), core.yMax())]:
    row = int((y0 - die.yMin()) / unit * SCALE)
    image[min(row, height - 1), int((x0 - die.xMin()) / unit * SCALE):int((x1 - die.xMin()) / unit * SCALE)] = (90, 90, 90)

# macros
for box in macros:
    x0 = int((box.xMin() - die.xMin()) / unit * SCALE)
    x1 = int((box.xMax() - die.xMin()) / unit * SCALE)
    y0 = int((box.yMin() - die.yMin()) / unit * SCALE)
    y1 = int((box.yMax() - die.yMin()) / unit * SCALE)
    image[y0:y1, x0:x1] = (170, 170, 170)
    image[y0:y1, x0] = image[y0:y1, x1 - 1] = (40, 40, 40)
    image[y0, x0:x1] = image[y1 - 1, x0:x1] = (40, 40, 40)

# signal pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            x = int(((shape.xMin() + shape.xMax()) // 2 - die.xMin()) / unit * SCALE)
            y = int(((shape.yMin() + shape.yMax()) // 2 - die.yMin()) / unit * SCALE)
            image[max(y - 1, 0):y + 2, max(x - 1, 0):x + 2] = (200, 30, 30)

image = image[::-1]
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(sys.argv[2], "wb") as handle:
    handle.write(png)
print(f"{sys.argv[2]}: {width} x {height} pixels, {len(macros)} macros")
