# Replace every DFFHQN with the SDFH of the same drive and threshold, keeping QN
import os
import re
import sys

import odb
from openroad import Design, Tech

database, output = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
db = tech.getDB()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("error: no scan_en port net")
scan_enable = scan_enable.getNet()

plain = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)")
sequential = re.compile(r"(DFF|DHL|DLL|SDFL)\w*_ASAP7_75t_\w+")
swapped = 0
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    match = plain.fullmatch(name)
    if not match:
        if sequential.fullmatch(name):
            sys.exit(f"error: {inst.getName()} is a {name}, which has no scan twin")
        continue
    master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")

    # Rebuild the instance under its own name
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    instance_name = inst.getName()
    location, orient, status = inst.getLocation(), inst.getOrient(), inst.getPlacementStatus()
    odb.dbInst.destroy(inst)
    scan = odb.dbInst.create(block, master, instance_name)
    scan.setOrient(orient)
    scan.setLocation(*location)
    scan.setPlacementStatus(status)
    for pin, net in nets.items():
        if net is not None:
            scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(scan_enable)
    swapped += 1

design.evalTclString("global_connect")
print(f"{swapped} flops swapped to SDFH")
design.writeDb(output)
