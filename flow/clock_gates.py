# Clone clock gates by location before the clock tree
# Synthesis gives each enable one gate, which then clocks up to 248 flops
# spread over 90 um through a subtree of its own, a level below the ungated
# flops. Here every gate is split into clones of the same enable, one for each
# compact group of at most GATE_FANOUT flops, placed at the group's centre. Each
# gated net is then one short leaf.
#
# A clone's clock pin toggles every cycle whether its enable is on or not, so
# the register tree must not reach the clones directly: with 1,188 clones as its
# sinks, the tree's buffers and the gates' clock pins drew 3.7 mW at idle (run
# closure-1). The clones of a gate are therefore grouped again, at most
# PARENT_FANOUT clones within PARENT_DIAMETER um, and each group hangs on a
# parent gate of the same enable placed at the group's centre. The parents, the
# gates that need no clone, the ungated flops and the memories are the sinks of
# the register tree, and a stopped unit stops its clones' clock pins too.
#
# A parent is clocked a gate and a leaf earlier than its flops, which its
# enable path must afford. The gates in DIRECT_GATES keep their clones on the
# register tree without a parent (see backend.mk).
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
parent_fanout = int(os.environ["PARENT_FANOUT"])
direct = set(os.environ["DIRECT_GATES"].split())
parent_master = db.findMaster(os.environ["PARENT_MASTER"])
parent_diameter = float(os.environ["PARENT_DIAMETER"]) * block.getDbUnitsPerMicron()
gate_master = db.findMaster(gate_master_name)
if gate_master is None or parent_master is None:
    raise SystemExit(f"no master {gate_master_name} or {os.environ['PARENT_MASTER']}")


def extent(sinks):
    xs = [sink[1] for sink in sinks]
    ys = [sink[2] for sink in sinks]
    return max(xs) - min(xs), max(ys) - min(ys)


def split(sinks, groups, limit):
    width, height = extent(sinks)
    if groups == 1:
        # A group wider than the limit (half-perimeter) is halved again
        if len(sinks) > 1 and width + height > limit:
            groups = 2
        else:
            return [sinks]
    axis = 1 if width >= height else 2
    ordered = sorted(sinks, key=lambda sink: sink[axis])
    first = groups // 2
    cut = round(len(sinks) * first / groups)
    return split(ordered[:cut], first, limit) + split(ordered[cut:], groups - first, limit)


def place(inst, group):
    x = sum(sink[1] for sink in group) // len(group)
    y = sum(sink[2] for sink in group) // len(group)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def new_gate(name, inputs, master=gate_master):
    inst = odb.dbInst.create(block, master, name)
    for pin, input_net in inputs.items():
        inst.findITerm(pin).connect(input_net)
    return inst


def hang(driver, net, loads):
    """Move the load pins onto the output net of driver."""
    if driver.findITerm("GCLK").getNet() != net:
        driver.findITerm("GCLK").connect(net)
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(net)


gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
clones = 0
parents = 0
found = set()
for gate in gates:
    output_pin = gate.findITerm("GCLK")
    net = output_pin.getNet()
    sinks = []
    for iterm in net.getITerms():
        if iterm.getInst() == gate:
            continue
        x, y = iterm.getInst().getLocation()
        sinks.append((iterm, x, y))
    groups = split(sinks, max(1, math.ceil(len(sinks) / fanout)), diameter)

    # Inputs of the clones
    inputs = {}
    for iterm in gate.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            inputs[iterm.getMTerm().getName()] = iterm.getNet()
    gate.swapMaster(gate_master)
    if len(groups) == 1:
        place(gate, groups[0])
        continue
    if gate.getName() in direct:
        # Clones straight on the register tree, as without parents
        found.add(gate.getName())
        place(gate, groups[0])
        for index, group in enumerate(groups[1:], start=1):
            clone = new_gate(f"{gate.getName()}_{index}", inputs)
            gated = odb.dbNet.create(block, f"{net.getName()}_{index}")
            gated.setSigType("CLOCK")
            hang(clone, gated, [sink[0] for sink in group])
            place(clone, group)
            clones += 1
        continue

    # Leaf clones, one for each group of flops
    leaves = []
    for index, group in enumerate(groups):
        clone = new_gate(f"{gate.getName()}_{index}", inputs)
        gated = odb.dbNet.create(block, f"{net.getName()}_{index}")
        gated.setSigType("CLOCK")
        hang(clone, gated, [sink[0] for sink in group])
        place(clone, group)
        x, y = clone.getLocation()
        leaves.append((clone.findITerm("CLK"), x, y))
        clones += 1

    # Parents, one for each group of leaf clones; the synthesized gate is the
    # first and keeps its output net
    for index, group in enumerate(split(leaves, max(1, math.ceil(len(leaves) / parent_fanout)), parent_diameter)):
        if index == 0:
            parent, parent_net = gate, net
            gate.swapMaster(parent_master)
        else:
            parent = new_gate(f"{gate.getName()}_p{index}", inputs, parent_master)
            parent_net = odb.dbNet.create(block, f"{net.getName()}_p{index}")
            parent_net.setSigType("CLOCK")
            parents += 1
        hang(parent, parent_net, [leaf[0] for leaf in group])
        place(parent, group)

if found != direct:
    raise SystemExit(f"DIRECT_GATES names gates that have no clones or do not exist: {sorted(direct - found)}")

print(f"clock gates      {len(gates)}")
print(f"leaf clones      {clones}, at most {fanout} flops each within {os.environ['GATE_DIAMETER']} um")
print(f"parents added    {parents}, at most {parent_fanout} clones each within {os.environ['PARENT_DIAMETER']} um")
print(f"gates in all     {len(gates) + clones + parents}")
odb.write_db(block.getDataBase(), output)
