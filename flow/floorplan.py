# Die, core, rows and tracks of shiprock_are from the synthesized area
import math
import os
import sys

import odb
from openroad import Design, Tech

netlist, output = sys.argv[1:3]
settings = os.environ

tech = Tech()
for lef in [settings["TECH_LEF"], *settings["SC_LEFS"].split(), *settings["MACRO_LEFS"].split()]:
    tech.readLef(lef)
for lib in settings["SLOW_LIBS"].split() + settings["MACRO_LIBS"].split():
    tech.readLiberty(lib)
design = Design(tech)
design.readVerilog(netlist)
design.link(settings["DESIGN_TOP"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Areas
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area

# Core outline
# The height is a whole number of 2.16 um steps (8 rows, 45 M4 tracks), so the
# macros that stand flush with the north core edge keep their M4 pins on track.
utilization = float(settings["UTILIZATION"])
aspect = float(settings["ASPECT_RATIO"])
margin = float(settings["CORE_MARGIN"])
site = next(s for lib in tech.getDB().getLibs() for s in lib.getSites() if s.getName() == settings["ROW_SITE"])
site_width = site.getWidth() / dbu
step = 8 * site.getHeight() / dbu
core_area = (cell_area + macro_area) / utilization
height = round(math.sqrt(core_area / aspect) / step) * step
width = round(core_area / height / site_width) * site_width

to_dbu = design.micronToDBU
core = (to_dbu(margin), to_dbu(margin), to_dbu(margin + width), to_dbu(margin + height))
die = (0, 0, to_dbu(2 * margin + width), to_dbu(2 * margin + height))

floorplan = design.getFloorplan()
floorplan.initFloorplan(odb.Rect(*die), odb.Rect(*core), site)
design.evalTclString(f"source {settings['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

print(f"cell area      {cell_area:10.1f} um2")
print(f"macro area     {macro_area:10.1f} um2")
print(f"core           {width:.3f} x {height:.3f} um ({width * height:.1f} um2)")
print(f"die            {width + 2 * margin:.3f} x {height + 2 * margin:.3f} um")
print(f"utilization    {100 * (cell_area + macro_area) / (width * height):.2f} %")

design.writeDb(output)
