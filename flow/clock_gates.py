# Clone clock gates by location before the clock tree
# Synthesis gives each enable one gate, which then clocks up to 248 flops
# spread over 90 um through a subtree of its own, a level below the ungated
# flops. Here every gate is split into clones of the same enable, one for each
# compact group of at most GATE_FANOUT flops, placed at the group's centre. Each
# gated net is then one short leaf, and the gates are the leaves of the
# register tree.
import math
import os
import sys

import odb
from openroad import Design, Tech

database, output = sys.argv[1:3]
fanout = int(os.environ["GATE_FANOUT"])
gate_master_name = os.environ["GATE_MASTER"]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
db = block.getDataBase()
diameter = float(os.environ["GATE_DIAMETER"]) * block.getDbUnitsPerMicron()
gate_master = db.findMaster(gate_master_name)
if gate_master is None:
    raise SystemExit(f"no master {gate_master_name}")


def extent(sinks):
    xs = [sink[1] for sink in sinks]
    ys = [sink[2] for sink in sinks]
    return max(xs) - min(xs), max(ys) - min(ys)


def split(sinks, groups):
    width, height = extent(sinks)
    if groups == 1:
        # A group wider than the leaf diameter is halved again
        if len(sinks) > 1 and width + height > diameter:
            groups = 2
        else:
            return [sinks]
    axis = 1 if width >= height else 2
    ordered = sorted(sinks, key=lambda sink: sink[axis])
    first = groups // 2
    cut = round(len(sinks) * first / groups)
    return split(ordered[:cut], first) + split(ordered[cut:], groups - first)


def place(inst, group):
    x = sum(sink[1] for sink in group) // len(group)
    y = sum(sink[2] for sink in group) // len(group)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
clones = 0
for gate in gates:
    output_pin = gate.findITerm("GCLK")
    net = output_pin.getNet()
    sinks = []
    for iterm in net.getITerms():
        if iterm.getInst() == gate:
            continue
        x, y = iterm.getInst().getLocation()
        sinks.append((iterm, x, y))
    groups = split(sinks, max(1, math.ceil(len(sinks) / fanout)))

    # Inputs of the clones
    inputs = {}
    for iterm in gate.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            inputs[iterm.getMTerm().getName()] = iterm.getNet()
    gate.swapMaster(gate_master)
    place(gate, groups[0])

    for index, group in enumerate(groups[1:], start=1):
        clone = odb.dbInst.create(block, gate_master, f"{gate.getName()}_{index}")
        for pin, input_net in inputs.items():
            clone.findITerm(pin).connect(input_net)
        gated = odb.dbNet.create(block, f"{net.getName()}_{index}")
        gated.setSigType("CLOCK")
        clone.findITerm("GCLK").connect(gated)
        for iterm, _, _ in group:
            iterm.disconnect()
            iterm.connect(gated)
        place(clone, group)
        clones += 1

print(f"clock gates      {len(gates)}")
print(f"clones added     {clones}")
print(f"gates in all     {len(gates) + clones}, at most {fanout} flops each within {os.environ['GATE_DIAMETER']} um")
odb.write_db(block.getDataBase(), output)
