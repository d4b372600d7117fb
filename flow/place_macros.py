# Macro row along the north core edge, then tap cells around it
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

database, output = sys.argv[1:3]
settings = os.environ

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
to_dbu = design.micronToDBU

# Stores, west to east, with the channel inside each pair
stores = [
    ("fakeram7_256x256", "*u_frame_store*", 4, float(settings["FRAME_CHANNEL"])),
    ("fakeram_256x128", "*u_weight_buffer*", 2, float(settings["OTHER_CHANNEL"])),
    ("fakeram_256x128", "*u_state_store*", 2, float(settings["OTHER_CHANNEL"])),
]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
pairs = []
for master, pattern, count, channel in stores:
    found = sorted(
        (inst for inst in macros if inst.getMaster().getName() == master and fnmatch.fnmatch(inst.getName(), pattern)),
        key=lambda inst: natural_key(inst.getName()),
    )
    if len(found) != count:
        sys.exit(f"error: {len(found)} instances of {master} match {pattern}, expected {count}")
    pairs += [(found[i], found[i + 1], to_dbu(channel)) for i in range(0, count, 2)]

placed = {inst.getName() for pair in pairs for inst in pair[:2]}
stray = [inst.getName() for inst in macros if inst.getName() not in placed]
if stray:
    sys.exit(f"error: macros outside the stores: {' '.join(stray)}")

# Row placement
# Kit macros have their pins on the west edge, so the west macro of each pair is
# mirrored (MY) and both face the channel. Pairs abut back to back.
core = block.getCoreArea()
x = core.xMin()
for west, east, channel in pairs:
    for inst, orient in ((west, "MY"), (east, "R0")):
        master = inst.getMaster()
        inst.setOrient(orient)
        inst.setLocation(x, core.yMax() - master.getHeight())
        inst.setPlacementStatus("FIRM")
        x += master.getWidth() + (channel if orient == "MY" else 0)
    print(f"{west.getName()} MY, {east.getName()} R0, channel {channel / block.getDbUnitsPerMicron():.2f} um")

if x > core.xMax():
    sys.exit(f"error: the macro row needs {x - core.xMin()} dbu, the core is {core.dx()} wide")

# Keep-outs, as margins on every side
halo = to_dbu(float(settings["MACRO_HALO"]))
for inst in macros:
    odb.dbBox_create(inst, halo, halo, halo, halo)

# Tap and end cells
# The halo also cuts the rows, so no standard cell lands within it.
design.evalTclString(
    f"tapcell -distance {settings['TAP_DISTANCE']} -tapcell_master {settings['TAP_CELL']}"
    f" -endcap_master {settings['TAP_CELL']} -halo_width_x {settings['MACRO_HALO']} -halo_width_y {settings['MACRO_HALO']}"
)

design.writeDb(output)
