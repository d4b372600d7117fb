# Holds a placed database and the flow settings to the floorplan and scan targets
import argparse
import csv
import fnmatch
import re
import sys
import tomllib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("placed", help="database after placement or stitching")
parser.add_argument("--floorplan", required=True, help="database of the floorplan stage")
parser.add_argument("--pins", required=True, help="south-edge pin list")
parser.add_argument("--pin-list", help="pin list of the hand-off (CSV of flow/write_pin_list.py)")
parser.add_argument("--settings", required=True, help="flow settings (make syntax)")
parser.add_argument("--limits", required=True, help="locked limits of the block")
parser.add_argument("--unstitched", action="store_true", help="accept a database before scan stitching")
parser.add_argument("--legal", action="store_true", help="the placement is legal, so cells are held to the keep-outs too")
arguments = parser.parse_args()

failures = []


def check(condition, message):
    print(f"{'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def open_database(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


settings = {}
with open(arguments.settings) as file:
    for line in file:
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
with open(arguments.limits, "rb") as file:
    limits = tomllib.load(file)

# Settings
layers = [f"M{index}" for index in range(1, 10)]
check(settings.get("MAX_ROUTING_LAYER") == limits["routing"]["top_layer"] == "M7", "signals route no higher than M7")
check(settings.get("MIN_ROUTING_LAYER") in layers[:7] and settings.get("MIN_CLK_ROUTING_LAYER") in layers[:7],
      "signal and clock layers lie within M1 to M7")
check(settings.get("TOP_SUPPLY_LAYER") == limits["routing"]["top_supply_layer"] == "M9", "the supply mesh ends on M9")
check(settings.get("UTILIZATION") == "0.54" and settings.get("ASPECT_RATIO") == "2.0", "floorplan settings are 54% and 2:1")

# Utilization and outline at the floorplan
block = open_database(arguments.floorplan)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
utilization = area / (core.dx() * core.dy())
check(abs(utilization - 0.54) <= 0.005, f"floorplan utilization {100 * utilization:.2f}% (macros counted)")
check(abs(core.dx() / core.dy() - 2.0) <= 0.05, f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, ratio {core.dx() / core.dy():.3f}")

# Macro row
block = open_database(arguments.placed)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
halo = round(float(settings["MACRO_HALO"]) * dbu)
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
stores = [("fakeram7_256x256", "*u_frame_store*", 4, 12.0), ("fakeram_256x128", "*u_weight_buffer*", 2, 10.0),
          ("fakeram_256x128", "*u_state_store*", 2, 10.0)]
row = []
for master, pattern, count, channel in stores:
    found = sorted((inst for inst in macros if inst.getMaster().getName() == master and fnmatch.fnmatch(inst.getName(), pattern)),
                   key=lambda inst: inst.getBBox().xMin())
    check(len(found) == count, f"{count} x {master} in {pattern}")
    row += [(inst, channel) for inst in found]
check(len(row) == len(macros) == 8, "eight macros, all in the stores")
row.sort(key=lambda item: item[0].getBBox().xMin())
order = [inst.getName() for inst, _ in row]
expected = [name for _, pattern, _, _ in stores for name in sorted(
    (inst.getName() for inst in macros if fnmatch.fnmatch(inst.getName(), pattern)),
    key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])]
check(order == expected, "macro order west to east: frame 0-3, weight 0-1, state 0-1")

for index, (inst, channel) in enumerate(row):
    box = inst.getBBox()
    name = inst.getName()
    west = index % 2 == 0
    check(box.yMax() == core.yMax(), f"{name} flush with the north core edge")
    check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin(), f"{name} inside the core")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed")
    check(inst.getOrient() == ("MY" if west else "R0"), f"{name} is {'MY' if west else 'R0'}")
    pins = [iterm.getAvgXY()[1] for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    facing = box.xMax() if west else box.xMin()
    check(pins and all(abs(x - facing) < box.getDX() // 10 for x in pins), f"{name} pins face the channel")
    margins = inst.getHalo()
    check(margins is not None and min(margins.xMin(), margins.yMin(), margins.xMax(), margins.yMax()) >= halo,
          f"{name} keep-out of {halo / dbu} um")
    if west:
        partner = row[index + 1][0].getBBox()
        width = (partner.xMin() - box.xMax()) / dbu
        check(abs(width - channel) <= 0.5, f"{name} channel {width:.2f} um (target {channel})")
    elif index + 1 < len(row):
        check(row[index + 1][0].getBBox().xMin() == box.xMax(), f"{name} abuts the next pair back to back")

boxes = [inst.getBBox() for inst in macros]
check(not any(a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
              for i, a in enumerate(boxes) for b in boxes[i + 1:]), "no two macros overlap")

# Keep-outs: no row and no standard cell inside a macro's halo
blocked = []
for inst in macros:
    box = inst.getBBox()
    blocked.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))


def overlaps(box, area):
    return box.xMin() < area[2] and box.xMax() > area[0] and box.yMin() < area[3] and box.yMax() > area[1]


def row_area(row):
    x, y = row.getOrigin()
    site = row.getSite()
    return (x, y, x + row.getSiteCount() * row.getSpacing(), y + site.getHeight())


def inside(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


check(not any(inside(row_area(r), area) for r in block.getRows() for area in blocked), "no row within a macro keep-out")
if arguments.legal:
    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced() and any(overlaps(inst.getBBox(), area) for area in blocked)]
    check(not intruders, "no standard cell within a macro keep-out" + (f" ({' '.join(intruders[:3])} ...)" if intruders else ""))

# Pins
with open(arguments.pins) as file:
    south = [line.strip() for line in file if line.strip() and not line.startswith("#")]
edges = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        edges[bterm.getName()] = ("unplaced", 0, None)
        continue
    box = boxes[0]
    layer = box.getTechLayer().getName()
    if box.yMin() == die.yMin():
        edges[bterm.getName()] = ("south", box.xMin(), layer)
    elif box.xMin() == die.xMin():
        edges[bterm.getName()] = ("west", box.yMin(), layer)
    elif box.yMax() == die.yMax():
        edges[bterm.getName()] = ("north", box.xMin(), layer)
    else:
        edges[bterm.getName()] = ("east", box.yMin(), layer)
on_south = sorted((name for name, (edge, _, _) in edges.items() if edge == "south"), key=lambda name: edges[name][1])
check(len(south) == 362, f"south pin list holds {len(south)} pins")
check(on_south == south, "south pin order matches the list, west to east")
if on_south != south:
    for position, (placed, listed) in enumerate(zip(on_south, south)):
        if placed != listed:
            print(f"     first difference at position {position}: {placed} placed, {listed} listed")
            break
west_group = ["cfg_*", "clk_cfg", "rst_cfg_n", "scan_*"]
west = [name for name in edges if any(fnmatch.fnmatch(name, pattern) for pattern in west_group)]
check(all(edges[name][0] == "west" for name in west) and len(west) == 101, f"{len(west)} register, configuration and test pins on the west edge")
check(set(edges) == set(south) | set(west), "no pin on another edge")
check(all(layer in layers[:7] for _, _, layer in edges.values()), "signal pins on M1 to M7")
supply_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                 for pin in bterm.getBPins() for box in pin.getBoxes()}
check(supply_layers == {"M9"}, f"supply pins on {sorted(supply_layers)}")

# Pin list of the hand-off
# The list must describe this database and follow the interface order: frame,
# weight, core clock and reset, token and score west to east on the south edge,
# each bus bit-ascending, and the register port on the west edge.
def bit_index(name):
    match = re.fullmatch(r"\w+\[(\d+)\]", name)
    return int(match.group(1)) if match else None


if arguments.pin_list:
    with open(arguments.pin_list) as file:
        first_line = file.readline()
        listed = list(csv.DictReader(line for line in file if not line.startswith("#")))
    check(first_line.startswith("# generated by flow/write_pin_list.py"), "pin list names its generator")
    signals = [row for row in listed if row["edge"] != "top"]
    names = [row["pin"] for row in signals]
    check(sorted(names) == sorted(edges), f"pin list holds {len(names)} signal pins, each port once")

    # Against the database
    differing = []
    for row in signals:
        bterm = block.findBTerm(row["pin"])
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()] if bterm else []
        if len(boxes) != 1:
            differing.append(row["pin"])
            continue
        box = boxes[0]
        centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        if (row["edge"] != edges[row["pin"]][0] or row["layer"] != box.getTechLayer().getName()
                or abs(float(row["x_um"]) - centre[0]) > 0.001 or abs(float(row["y_um"]) - centre[1]) > 0.001):
            differing.append(row["pin"])
    check(not differing, "pin list matches the database" + (f" ({' '.join(differing[:3])} ...)" if differing else ""))
    straps = sum(len(pin.getBoxes()) for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                 for pin in bterm.getBPins())
    supplies = [row for row in listed if row["edge"] == "top"]
    check(len(supplies) == straps and all(row["layer"] == "M9" for row in supplies),
          f"pin list holds the {straps} supply straps on M9")

    # Order numbers follow the positions
    for edge, key in (("south", lambda row: float(row["x_um"])), ("west", lambda row: -float(row["y_um"]))):
        along = [row for row in signals if row["edge"] == edge]
        check([int(row["order"]) for row in sorted(along, key=key)] == list(range(1, len(along) + 1)),
              f"{edge} pins numbered in order along the edge")

    # South edge: port order west to east
    def port_of(name):
        if name in ("clk", "rst_n"):
            return "clock"
        return name.split("_", 1)[0]

    south_listed = sorted((row for row in signals if row["edge"] == "south"), key=lambda row: float(row["x_um"]))
    groups = [port_of(row["pin"]) for row in south_listed]
    runs = [group for index, group in enumerate(groups) if index == 0 or groups[index - 1] != group]
    expected = ["frame", "weight", "clock", "token", "score"]
    check(runs == expected, "pin list south order: frame, weight, clock and reset, token, score")
    if runs != expected:
        print(f"     groups west to east: {', '.join(runs[:12])}")

    # Each bus bit-ascending from the west
    for port, width in (("frame", 128), ("weight", 128), ("token", 32), ("score", 64)):
        bits = [bit_index(row["pin"]) for row in south_listed if row["pin"].startswith(f"{port}_data[")]
        check(bits == list(range(width)), f"pin list {port}_data bits ascend west to east")
        if bits != list(range(width)):
            wrong = next(index for index, bit in enumerate(bits) if bit != index)
            print(f"     {port}_data[{bits[wrong]}] stands where bit {wrong} belongs")
        check(all(f"{port}_{signal}" in names for signal in ("valid", "ready")), f"pin list holds {port}_valid and {port}_ready")

    # Register port on the west edge
    register = [row for row in signals if row["pin"].startswith("cfg_")]
    check(len(register) == 79 and all(row["edge"] == "west" for row in register),
          f"pin list puts the {len(register)} register port pins on the west edge")

# Scan flops
# Port and repair buffers may sit on the scan nets, so connections are traced
# through them.
def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def source(net):
    """The port or cell pin behind a net, through buffers."""
    while net is not None:
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not is_buffer(drivers[0].getInst()):
            return drivers[0] if drivers else None
        net = next(iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()).getNet()
    return None


def sinks(net):
    """The cell pins and ports that a net reaches, through buffers."""
    found, pending = [], [net]
    while pending:
        current = pending.pop()
        found += list(current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_buffer(iterm.getInst()):
                output = next(pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal())
                if output.getNet() is not None:
                    pending.append(output.getNet())
            else:
                found.append(iterm)
    return found


flops = [inst for inst in block.getInsts() if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
check(flops and len(scan) == len(flops), f"{len(scan)} of {len(flops)} flops are SDFH")
scan_enable = block.findBTerm("scan_en")
check(all(source(inst.findITerm("SE").getNet()) == scan_enable for inst in scan), "every scan enable on scan_en")

# Scan chains
def scan_loads(net):
    return [sink for sink in sinks(net) if isinstance(sink, odb.dbITerm) and sink.getMTerm().getName() == "SI"] if net else []


stitched = [index for index in range(9) if scan_loads(block.findBTerm(f"scan_in[{index}]").getNet())]
if not stitched and arguments.unstitched:
    print("note chains are not stitched yet")
else:
    seen = set()
    for index in range(9):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        chain = []
        while True:
            loads = scan_loads(net)
            if len(loads) != 1 or loads[0].getInst().getName() in seen:
                break
            inst = loads[0].getInst()
            seen.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("QN").getNet()
        ends = net is not None and block.findBTerm(f"scan_out[{index}]") in sinks(net)
        check(chain and ends, f"chain {index}: scan_in[{index}] through {len(chain)} flops to scan_out[{index}]")
    check(len(seen) == len(scan), f"{len(seen)} of {len(scan)} scan flops on a chain")

print(f"FLOORPLAN CHECK {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
