# ECO logic patch on the routed database
# The changed registers' fan-in cones are copied from the new synthesis, cell for
# cell, and joined to the database at the registers and ports where they start.
# New cells go into free sites near their logic, the new flops join the scan
# chains, and every net whose pins changed is listed for the routing step.
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist  # noqa: E402
import eco_sites  # noqa: E402

start_db, netlist_path, registers_path, chains_in, chains_out, output_db, nets_out, cells_out = sys.argv[1:9]
prefix = os.environ["ECO_NAME"]

# The start with its extracted parasitics at SS, for the slack of the nets that
# the new logic taps
tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['FLOW_DIR']}/load.tcl")
design.evalTclString(f"read_spef {os.environ['ECO_START_SPEF']}")
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()

sequential = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def is_output(master_name, pin):
    master = db.findMaster(master_name)
    mterm = master.findMTerm(pin)
    if mterm is None:
        raise SystemExit(f"error: {master_name} has no pin {pin}")
    return mterm.getIoType() == "OUTPUT"


# New synthesis
netlist = eco_netlist.Netlist(netlist_path)
driver = {}
for name, (master, pins) in netlist.instances.items():
    for pin, net in pins.items():
        if is_output(master, pin):
            driver[net] = (name, pin)

# Changed registers: those of the list, and every register or clock gate that the
# database lacks
listed = {"changed": [], "new": [], "renamed": []}
for line in open(registers_path):
    words = line.split("#")[0].split()
    if words:
        kind, pattern = words
        listed[kind].append(re.compile(re.escape(pattern).replace("\\*", ".*") + "$"))
registers = [n for n, (m, _) in netlist.instances.items() if sequential.match(m) and not m.startswith("fakeram")]
changed = [n for n in registers if any(p.match(n) for p in listed["changed"])]
new = [n for n in registers if block.findInst(database_name(n)) is None]
# "renamed": flops that synthesis names after numbered nets, which the database
# holds under other numbers. They are not created, and a cone that starts at
# one fails below.
renamed = [n for n in new if any(p.match(n) for p in listed["renamed"])]
new = [n for n in new if n not in renamed]
for pattern in listed["changed"] + listed["new"] + listed["renamed"]:
    if not any(pattern.match(n) for n in registers):
        raise SystemExit(f"error: {pattern.pattern} matches no register of the new synthesis")
for name in changed:
    if name in new:
        raise SystemExit(f"error: {name} is listed as changed but the database lacks it")
for name in new:
    if not any(p.match(name) for p in listed["new"]):
        raise SystemExit(f"error: {name} of the new synthesis is neither in the database nor listed as new")
# Flops that synthesis names after a numbered net can't be matched by name. The
# equivalence check matches them by function; a cone that starts at one fails below.
known = set(database_name(n) for n in registers)
unmatched = [i.getName() for i in block.getInsts()
             if i.getMaster().getName().startswith("SDFH") and i.getName() not in known]
print(f"database flops without a namesake in the new synthesis: {len(unmatched)}")
for name in unmatched[:20]:
    print(f"  {name}")
print(f"registers: {len(changed)} changed, {len(new)} new, {len(renamed)} renamed")
for name in new:
    print(f"  new {netlist.instances[name][0]} {name}")

# Cones: combinational cells back from each data and enable input
cone = []
seen = set()


def walk(net):
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == "input":
            continue
        if net not in driver:
            raise SystemExit(f"error: net {net} of the new synthesis has no driver")
        inst, _ = driver[net]
        master, pins = netlist.instances[inst]
        if sequential.match(master):
            continue
        cone.append(inst)
        for pin, source in pins.items():
            if not is_output(master, pin):
                stack.append(source)


for name in changed + new:
    master, pins = netlist.instances[name]
    for pin in ("D", "ENA"):
        if pin in pins:
            walk(pins[pin])
print(f"cone cells: {len(cone)}")

# Database nets for the new synthesis's nets
touched = set()
created_nets = {}


def new_net(name):
    if name in created_nets:
        return created_nets[name]
    # A netlist's nets and cells share one name space, so a synthesis net that is
    # named like a start cell takes the prefix too.
    taken = block.findNet(database_name(name)) is not None or block.findInst(database_name(name)) is not None
    net_name = f"{prefix}{name}" if taken else name
    net = odb.dbNet_create(block, database_name(net_name))
    created_nets[name] = net
    touched.add(net.getName())
    return net


def mapped(net):
    if net in driver and (driver[net][0] in cone or driver[net][0] in new):
        return new_net(net)
    if netlist.ports.get(net) == "input":
        bterm = block.findBTerm(net)
        target = bterm.getNet()
        loads = [i for i in target.getITerms() if i.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
            target = loads[0].getInst().findITerm("Y").getNet()
        return target
    inst_name, pin = driver[net]
    inst = block.findInst(database_name(inst_name))
    if inst is None:
        raise SystemExit(f"error: {inst_name} of the new synthesis is not in the database")
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        raise SystemExit(f"error: {inst_name}/{pin} has no net in the database")
    return quiet_tap(iterm)


# A register output with little setup slack is not loaded, nor rerouted: the new
# logic takes its value from the buffer on that net whose output has the most
# slack, when that is more.
TAP_SLACK = float(os.environ["ECO_TAP_SLACK"])
taps = {}


def slack(iterm):
    name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
    value = design.evalTclString(f"get_property [get_pins {{{name}}}] slack_max")
    try:
        return float(value)
    except ValueError:
        raise SystemExit(f"error: no setup slack at {name}: {value}")


def quiet_tap(iterm):
    net = iterm.getNet()
    if net.getName() in taps:
        return taps[net.getName()]
    best, best_slack = net, slack(iterm)
    if best_slack < TAP_SLACK:
        for load in net.getITerms():
            cell = load.getInst()
            if load.isInputSignal() and cell.getMaster().getName().startswith("BUF") and cell.getName() not in added_names:
                output = cell.findITerm("Y")
                if output.getNet() is not None and slack(output) > best_slack:
                    best, best_slack = output.getNet(), slack(output)
    if best != net:
        print(f"tap: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
              f"({slack(iterm):.1f} ps) through {best.getName()} ({best_slack:.1f} ps)")
    taps[net.getName()] = best
    return best


def connect(iterm, net):
    iterm.connect(net)
    touched.add(net.getName())


def create(master_name, name):
    inst = odb.dbInst_create(block, db.findMaster(master_name), database_name(name))
    eco_sites.connect_supplies(block, inst)
    return inst


# Cone cells, with the synthesis's masters
added = []
added_names = set()
for name in cone:
    master, pins = netlist.instances[name]
    inst = create(master, f"{prefix}{name}")
    added.append(inst)
    added_names.add(inst.getName())
for name, inst in zip(cone, added):
    for pin, net in netlist.instances[name][1].items():
        connect(inst.findITerm(pin), mapped(net))

def behind_gate(net):
    """Whether a clock gate lies between the clock port and the net."""
    while not any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            raise SystemExit(f"error: clock net {net.getName()} has {len(drivers)} drivers")
        cell = drivers[0].getInst()
        if cell.getMaster().getName().startswith("ICG"):
            return True
        inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        net = inputs[0].getNet()
    return False


# New registers as scan flops, and new clock gates
new_flops = []
for name in new:
    master, pins = netlist.instances[name]
    if master.startswith("ICG"):
        inst = create(os.environ.get("ECO_CLOCK_GATE", master), name)
        connect(inst.findITerm("ENA"), mapped(pins["ENA"]))
        connect(inst.findITerm("GCLK"), new_net(pins["GCLK"]))
        new_net(pins["GCLK"]).setSigType("CLOCK")
        if pins["CLK"] != "clk":
            raise SystemExit(f"error: {name} is not clocked by clk")
        clock_leaf = os.environ["ECO_CLOCK_NET"]
        leaf = block.findNet(clock_leaf)
        if leaf is None or leaf.getSigType() != "CLOCK":
            raise SystemExit(f"error: clock net {clock_leaf} is not in the database")
        if behind_gate(leaf):
            raise SystemExit(f"error: clock net {clock_leaf} lies behind a clock gate")
        connect(inst.findITerm("CLK"), leaf)
    else:
        drive, flavour = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master).groups()
        inst = create(f"SDFHx{drive}_ASAP7_75t_{flavour}", name)
        connect(inst.findITerm("D"), mapped(pins["D"]))
        connect(inst.findITerm("CLK"), mapped(pins["CLK"]))
        connect(inst.findITerm("QN"), new_net(pins["QN"]))
        new_flops.append(inst)
    added.append(inst)

# Changed registers take their new data input
for name in changed:
    master, pins = netlist.instances[name]
    inst = block.findInst(database_name(name))
    pin = "ENA" if master.startswith("ICG") else "D"
    iterm = inst.findITerm(pin)
    touched.add(iterm.getNet().getName())
    iterm.disconnect()
    connect(iterm, mapped(pins[pin]))
print(f"cells added: {len(added)}")

# Places near the logic, made legal after repair
eco_sites.place_near_logic(block, added)

# Scan enables from the nearest flop of the database
old_flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH") and i not in added]


def nearest_flop(inst):
    x, y = inst.getLocation()
    return min(old_flops, key=lambda f: abs(f.getLocation()[0] - x) + abs(f.getLocation()[1] - y))


for inst in added:
    pin = inst.findITerm("SE")
    if pin is not None:
        connect(pin, nearest_flop(inst).findITerm("SE").getNet())

# Scan chains
# The chains stay as even as at the start: the chains that pass closest to the
# new flops are filled first, up to the mean length of the end, and each takes
# its share as one run of flops between two neighbours where the detour is least.
chains = []
for line in open(chains_in).read().splitlines():
    if not line.startswith(" "):
        scan_in, clock, count = line.split()
        chains.append([scan_in, clock, []])
    else:
        chains[-1][2].append(line.strip())


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def location(inst):
    return tuple(inst.getLocation())


# A patch without new flops leaves the chains as they are
if new_flops:
    candidates = [c for c in chains if c[1] == "clk"]
    cap = -(-(sum(len(c[2]) for c in candidates) + len(new_flops)) // len(candidates))
    centre = (sum(location(f)[0] for f in new_flops) / len(new_flops), sum(location(f)[1] for f in new_flops) / len(new_flops))
    insertion = {}
    for chain in candidates:
        points = [location(block.findInst(n)) for n in chain[2]]
        costs = [(distance(points[i], centre) + distance(centre, points[i + 1]) - distance(points[i], points[i + 1]), i)
                 for i in range(len(points) - 1)]
        insertion[chain[0]] = min(costs)
    remaining = list(new_flops)
    for chain in sorted(candidates, key=lambda c: insertion[c[0]]):
        count = min(cap - len(chain[2]), len(remaining))
        if count <= 0:
            continue
        cost, index = insertion[chain[0]]
        before = block.findInst(chain[2][index])
        after = block.findInst(chain[2][index + 1])
        run = []
        point = location(before)
        remaining.sort(key=lambda f: distance(location(f), centre))
        share = remaining[:count]
        remaining = remaining[count:]
        while share:
            share.sort(key=lambda f: distance(location(f), point))
            run.append(share.pop(0))
            point = location(run[-1])
        # The run is entered through a buffer of its own beside the chain, so that the
        # detour is not driven by the chain's last hold cell. It drives the whole
        # detour: in run eco1-trial-5 a BUFx2 drove 154 um of it, and the first new
        # flop's scan input saw 338 ps at SS against the 320 ps limit (placement
        # estimates had put it under the repair's margin).
        source = after.findITerm("SI").getNet()
        after.findITerm("SI").disconnect()
        entry = create("BUFx6f_ASAP7_75t_R", f"{prefix}_scan_entry_{chain[0].strip('scan_in[]')}")
        entry.setLocation(*after.getLocation())
        entry.setPlacementStatus("PLACED")
        connect(entry.findITerm("A"), source)
        source = odb.dbNet_create(block, f"{prefix}_scan_run_{chain[0].strip('scan_in[]')}")
        connect(entry.findITerm("Y"), source)
        added.append(entry)
        for flop in run:
            connect(flop.findITerm("SI"), source)
            source = flop.findITerm("QN").getNet()
        connect(after.findITerm("SI"), source)
        chain[2][index + 1:index + 1] = [f.getName() for f in run]
        print(f"scan: {len(run)} flops into {chain[0]} after {before.getName()} (detour {cost / dbu:.1f} um), "
              f"length {len(chain[2])}")
    if remaining:
        raise SystemExit(f"error: {len(remaining)} new flops found no chain")

with open(chains_out, "w") as file:
    for scan_in, clock, members in chains:
        file.write(f"{scan_in} {clock} {len(members)}\n")
        for name in members:
            file.write(f"  {name}\n")

# Routing list and database
for name in sorted(touched):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
with open(nets_out, "w") as file:
    for name in sorted(touched):
        file.write(f"{name}\n")
print(f"nets to route: {len(touched)}")
with open(cells_out, "w") as file:
    for inst in added:
        file.write(f"{inst.getName()}\n")
odb.write_db(db, output_db)
