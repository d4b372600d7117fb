# Placement picture: cell density, macros, pins
import struct
import sys
import zlib

import numpy as np
import odb

SCALE = 3

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / unit * SCALE) + 1
height = int(die.dy() / unit * SCALE) + 1

# cell area per pixel
density = np.zeros((height, width))
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    x = int(((box.xMin() + box.xMax()) // 2 - die.xMin()) / unit * SCALE)
    y = int(((box.yMin() + box.yMax()) // 2 - die.yMin()) / unit * SCALE)
    density[min(y, height - 1), min(x, width - 1)] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / unit / unit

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
