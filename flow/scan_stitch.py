# Stitch the scan flops into eight core chains and one configuration chain by location
import os
import sys

import odb
from openroad import Design, Tech

database, output, chain_list = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

chains_by_clock = {"clk": [f"scan_in[{index}]" for index in range(8)], "clk_cfg": ["scan_in[8]"]}


def driver(net):
    """The output pin or input port that drives a net."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def clock_root(inst):
    """The clock port behind a flop, through clock gates and buffers."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        source = driver(net) if net is not None else None
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        owner = source.getInst()
        inputs = [iterm for iterm in owner.getITerms() if iterm.isInputSignal()]
        follow = owner.findITerm("CLK") if owner.getMaster().getName().startswith("ICG") else None
        if follow is None and len(inputs) == 1:
            follow = inputs[0]
        if follow is None:
            return None
        net = follow.getNet()
    return None


def through_buffers(net):
    """The first source of a net that is not a single-input buffer or inverter."""
    for _ in range(64):
        source = driver(net) if net is not None else None
        if source is None or isinstance(source, odb.dbBTerm):
            return source
        inputs = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1 or is_scan_flop(source.getInst()):
            return source
        net = inputs[0].getNet()
    return None


# Flops by domain
domains = {clock: [] for clock in chains_by_clock}
for inst in block.getInsts():
    if not is_scan_flop(inst):
        continue
    root = clock_root(inst)
    if root not in domains:
        sys.exit(f"error: {inst.getName()} is clocked from {root}, not from a chain's clock")
    domains[root].append(inst)


def first_stage(inst):
    """A flop that samples a port or another domain's flop directly, as a synchronizer's first stage does."""
    source = through_buffers(inst.findITerm("D").getNet())
    if isinstance(source, odb.dbBTerm):
        return True
    return source is not None and is_scan_flop(source.getInst()) and clock_root(source.getInst()) != clock_root(inst)


def serpentine(flops, band):
    """Orders flops in horizontal bands, alternating direction from band to band."""
    def key(inst):
        x, y = inst.getLocation()
        row = y // band
        return (row, x if row % 2 == 0 else -x)
    return sorted(flops, key=key)


def split_by_x(flops, count):
    ordered = sorted(flops, key=lambda inst: inst.getLocation()[0])
    size = -(-len(ordered) // count)
    return [ordered[index * size:(index + 1) * size] for index in range(count)]


def net_of(iterm_or_bterm, name):
    net = iterm_or_bterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        iterm_or_bterm.connect(net)
    return net


band = int(4.32 * dbu)
report = []
for clock, inputs in chains_by_clock.items():
    groups = split_by_x(domains[clock], len(inputs)) if len(inputs) > 1 else [domains[clock]]
    for scan_in, flops in zip(inputs, groups):
        chain = serpentine(flops, band)
        if not chain:
            sys.exit(f"error: no flops for {scan_in}")

        # A chain must not end on a synchronizer's first stage
        while first_stage(chain[-1]):
            last = next((index for index in range(len(chain) - 1, -1, -1) if not first_stage(chain[index])), None)
            if last is None:
                sys.exit(f"error: every flop of {scan_in} samples another domain")
            chain.append(chain.pop(last))

        # Scan input, flop to flop, scan output
        port_in = block.findBTerm(scan_in)
        source = net_of(port_in, scan_in)
        for inst in chain:
            inst.findITerm("SI").connect(source)
            source = net_of(inst.findITerm("QN"), f"{inst.getName()}_scan")
        scan_out = block.findBTerm(scan_in.replace("scan_in", "scan_out"))
        tie = scan_out.getNet()
        scan_out.disconnect()
        scan_out.connect(source)
        if tie is not None and not tie.getBTerms() and all(iterm.isOutputSignal() for iterm in tie.getITerms()):
            for iterm in list(tie.getITerms()):
                odb.dbInst.destroy(iterm.getInst())
            odb.dbNet.destroy(tie)

        length = sum(abs(a.getLocation()[0] - b.getLocation()[0]) + abs(a.getLocation()[1] - b.getLocation()[1])
                     for a, b in zip(chain, chain[1:])) / dbu
        print(f"{scan_in}: {len(chain)} flops on {clock}, {length:.0f} um flop to flop")
        report.append(f"{scan_in} {clock} {len(chain)}")
        report += [f"  {inst.getName()}" for inst in chain]

with open(chain_list, "w") as file:
    file.write("\n".join(report) + "\n")
design.writeDb(output)
