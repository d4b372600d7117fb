# Placed standard cells and their area by top-level unit, with the die outline
import argparse
import collections
import json
import re

import odb

UNITS = ("u_seq", "u_array", "u_drain", "u_requant", "u_lstm", "u_norm", "u_scorer", "u_frame_store",
         "u_weight_buffer", "u_state_store", "u_regs", "u_bridge", "u_rst_core", "u_rst_cfg")
OTHER = "top and ports"


def unit_of(name):
    head = re.split(r"[.\[/]", name.lstrip("\\"), maxsplit=1)[0]
    return head if head in UNITS else None


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--json", default="")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]

# Units named by the instance, its clock net or a net it drives
unit = {}
how = collections.Counter()
for inst in cells:
    found = unit_of(inst.getName())
    if found:
        unit[inst.getName()] = found
        how["instance name"] += 1
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not (iterm.isOutputSignal() or iterm.isClocked()):
            continue
        found = unit_of(net.getName())
        if found:
            unit[inst.getName()] = found
            how["clock or driven net"] += 1
            break

# Loads and drivers of each cell
loads, drivers = {}, {}
for inst in cells:
    outputs, inputs = [], []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isOutputSignal():
            outputs += [other.getInst().getName() for other in net.getITerms() if other.isInputSignal()]
        elif iterm.isInputSignal():
            inputs += [other.getInst().getName() for other in net.getITerms() if other.isOutputSignal()]
    loads[inst.getName()] = outputs
    drivers[inst.getName()] = inputs

# Synthesis names most gates by number, so each one joins the unit that most of its
# loads belong to, and failing that most of its drivers. We assign in waves so that
# the order of the instances does not decide.
for label, neighbours in (("loads", loads), ("drivers", drivers)):
    while True:
        wave = {}
        for name, others in neighbours.items():
            if name in unit:
                continue
            votes = collections.Counter(unit[other] for other in others if other in unit)
            if votes:
                wave[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        if not wave:
            break
        unit.update(wave)
        how[f"by {label}"] += len(wave)

# Counts and areas
counts = collections.Counter()
areas = collections.Counter()
for inst in cells:
    master = inst.getMaster()
    name = unit.get(inst.getName(), OTHER)
    counts[name] += 1
    areas[name] += master.getWidth() * master.getHeight() / micron ** 2

die = block.getDieArea()
result = {
    "database": args.database,
    "cells": len(cells),
    "cell_area_um2": round(sum(areas.values()), 1),
    "die_um": [die.dx() / micron, die.dy() / micron],
    "die_area_um2": round(die.dx() * die.dy() / micron ** 2, 1),
    "units": {name: {"cells": counts[name], "area_um2": round(areas[name], 1)} for name in sorted(counts)},
    "assigned": dict(how),
}
print(f"{'unit':16} {'cells':>7} {'area um2':>9}")
for name in sorted(counts, key=lambda key: -counts[key]):
    print(f"{name:16} {counts[name]:7d} {areas[name]:9.1f}")
print(f"{'total':16} {len(cells):7d} {result['cell_area_um2']:9.1f}")
print(f"die {result['die_um'][0]:.3f} x {result['die_um'][1]:.3f} um ({result['die_area_um2']:.1f} um2)")
print("assigned " + ", ".join(f"{count} {label}" for label, count in how.items()))
if args.json:
    with open(args.json, "w") as stream:
        json.dump(result, stream, indent=1)
