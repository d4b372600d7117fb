# Reorder each scan chain by clock leaf after the clock tree
# Flops on one leaf net see the same clock arrival, so a chain that walks a
# leaf's flops in a row needs hold buffers only where it steps from one leaf to
# the next. Each chain keeps its flops, ports and last flop rule.
import sys

import odb
from openroad import Design, Tech

database, chain_list, output, new_list = sys.argv[1:5]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def read_chains(path):
    chains = []
    for line in open(path).read().splitlines():
        if not line.startswith(" "):
            scan_in, clock, count = line.split()
            chains.append((scan_in, clock, int(count), []))
        else:
            chains[-1][3].append(line.strip())
    return chains


def centre(items):
    points = [item.getLocation() for item in items]
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def serpentine(items, band, where):
    def key(item):
        x, y = where(item)
        row = int(y // band)
        return (row, x if row % 2 == 0 else -x)
    return sorted(items, key=key)


def output_net(inst):
    iterm = inst.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"{inst.getName()}_scan")
        iterm.connect(net)
    return net


report = []
for scan_in, clock, count, names in read_chains(chain_list):
    flops = [block.findInst(name) for name in names]
    missing = [name for name, inst in zip(names, flops) if inst is None]
    if missing or len(flops) != count:
        sys.exit(f"error: {scan_in} lists {len(flops)} of {count} flops, missing {missing[:3]}")

    # Leaves in a serpentine by their centre, flops in a serpentine within each
    leaves = {}
    for inst in flops[:-1]:
        leaves.setdefault(inst.findITerm("CLK").getNet().getName(), []).append(inst)
    groups = serpentine(list(leaves.values()), 20.0 * dbu, centre)
    chain = [inst for group in groups for inst in serpentine(group, 2.16 * dbu, lambda inst: inst.getLocation())]
    chain.append(flops[-1])

    # Head and tail nets stay where the port buffers put them
    head = flops[0].findITerm("SI").getNet()
    for inst in flops:
        inst.findITerm("SI").disconnect()

    source = head
    for inst in chain:
        inst.findITerm("SI").connect(source)
        source = output_net(inst)
    if source != output_net(flops[-1]):
        sys.exit(f"error: {scan_in} must keep its last flop")

    length = sum(abs(a.getLocation()[0] - b.getLocation()[0]) + abs(a.getLocation()[1] - b.getLocation()[1])
                 for a, b in zip(chain, chain[1:])) / dbu
    print(f"{scan_in}: {len(chain)} flops on {clock}, {len(groups)} clock leaves, {length:.0f} um flop to flop")
    report.append(f"{scan_in} {clock} {len(chain)}")
    report += [f"  {inst.getName()}" for inst in chain]

with open(new_list, "w") as file:
    file.write("\n".join(report) + "\n")
design.writeDb(output)
