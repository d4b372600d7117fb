# Free placement sites of a routed, filled database, for ECO cells
# A site is free when only a filler covers it and no M1, M2, V1 or V2 shape of
# the routing lies over it or within the metal spacing of it. The followpin
# rails, which every cell shares, are not counted.
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_route import wire_shapes  # noqa: E402

FREE, OCCUPIED, WIRED = 0, 1, 2
LOW_LAYERS = {"M1", "M2", "V1", "V2"}


def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()


def low_shapes(block):
    """Boxes on M1, M2, V1 and V2 of every net's wiring, followpin rails aside."""
    tech = block.getTech()
    for net in block.getNets():
        shapes = []
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getWireShapeType() == "FOLLOWPIN":
                        continue
                    if box.isVia():
                        x, y = box.getViaXY()
                        shapes.extend(via_boxes(box.getTechVia() or box.getBlockVia(), x, y))
                    else:
                        shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        elif net.getWire() is not None:
            for shape in wire_shapes(net.getWire()):
                if shape[0] == "via":
                    via = tech.findVia(shape[1]) or block.findVia(shape[1])
                    shapes.extend(via_boxes(via, shape[2], shape[3]))
                else:
                    shapes.append(shape[1:])
        for layer, x0, y0, x1, y1 in shapes:
            if layer in LOW_LAYERS:
                yield x0, y0, x1, y1


def is_filler(inst):
    return inst.getMaster().getName().startswith("FILLER")


def connect_supplies(block, inst):
    for iterm in inst.getITerms():
        kind = iterm.getMTerm().getSigType()
        if kind == "POWER":
            iterm.connect(block.findNet("VDD"))
        elif kind == "GROUND":
            iterm.connect(block.findNet("VSS"))


def place_near_logic(block, insts, rounds=30):
    """Puts new cells near the pins that they connect to, not yet legal."""
    movable = set(inst.getName() for inst in insts)
    position = {}
    anchors = {}
    for inst in insts:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or net in anchors:
                continue
            fixed = [i.getInst().getLocation() for i in net.getITerms() if i.getInst().getName() not in movable]
            fixed += [b.getBBox().ll() for b in net.getBTerms()]
            fixed = [(p[0], p[1]) if isinstance(p, (tuple, list)) else (p.x(), p.y()) for p in fixed]
            if len(fixed) > 16:
                fixed = []
            anchors[net] = fixed
    every = [p for points in anchors.values() for p in points]
    if not every:
        raise SystemExit("error: the new cells connect to no placed cell")
    for inst in insts:
        points = [p for iterm in inst.getITerms() if iterm.getNet() in anchors for p in anchors[iterm.getNet()]]
        points = points or every
        position[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for _ in range(rounds):
        for inst in insts:
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net not in anchors:
                    continue
                points += anchors[net]
                points += [position[i.getInst().getName()] for i in net.getITerms()
                           if i.getInst().getName() in movable and i.getInst() != inst]
            if points:
                position[inst.getName()] = (sum(p[0] for p in points) / len(points),
                                            sum(p[1] for p in points) / len(points))
    for inst in insts:
        x, y = position[inst.getName()]
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")


class SiteMap:
    def __init__(self, block, movable=()):
        self.block = block
        self.rows = sorted(block.getRows(), key=lambda r: (r.getOrigin()[1], r.getOrigin()[0]))
        self.state = [bytearray(r.getSiteCount()) for r in self.rows]
        self.fillers = {}
        self.removed_fillers = []
        self.refills = 0
        self.site_width = self.rows[0].getSite().getWidth()
        self.row_height = self.rows[0].getSite().getHeight()
        self.by_y = {}
        for index, row in enumerate(self.rows):
            self.by_y.setdefault(row.getOrigin()[1], []).append(index)
        for inst in block.getInsts():
            box = inst.getBBox()
            if is_filler(inst):
                for row, site in self.sites_under(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                    self.fillers[(row, site)] = inst
            elif inst.getName() not in movable:
                self.mark(box.xMin(), box.yMin(), box.xMax(), box.yMax(), OCCUPIED)
        margin = max(block.getTech().findLayer(name).getSpacing() for name in ("M1", "M2"))
        for x0, y0, x1, y1 in low_shapes(block):
            self.mark(x0 - margin, y0 - margin, x1 + margin, y1 + margin, WIRED)

    def sites_under(self, x0, y0, x1, y1):
        for row_y, indexes in self.by_y.items():
            if row_y >= y1 or row_y + self.row_height <= y0:
                continue
            for index in indexes:
                row = self.rows[index]
                origin = row.getOrigin()[0]
                first = max(0, (x0 - origin) // self.site_width)
                last = min(row.getSiteCount(), -(-(x1 - origin) // self.site_width))
                for site in range(first, last):
                    yield index, site

    def mark(self, x0, y0, x1, y1, value):
        for row, site in self.sites_under(x0, y0, x1, y1):
            if self.state[row][site] == FREE:
                self.state[row][site] = value

    def remove_filler(self, filler):
        """Removes a filler and refills the sites of it that stay free."""
        box = filler.getBBox()
        master = filler.getMaster().getName()
        flavour = master.rsplit("_", 1)[1]
        single = self.block.getDataBase().findMaster(f"FILLERxp5_ASAP7_75t_{flavour}")
        sites = list(self.sites_under(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        orient = filler.getOrient()
        for key in sites:
            self.fillers.pop(key, None)
        odb.dbInst_destroy(filler)
        self.removed_fillers.append(master)
        for row, site in sites:
            if self.state[row][site] == OCCUPIED:
                continue
            self.refills += 1
            inst = odb.dbInst_create(self.block, single, f"{os.environ['ECO_NAME']}_fill_{self.refills}")
            inst.setOrient(orient)
            inst.setLocation(self.rows[row].getOrigin()[0] + site * self.site_width, self.rows[row].getOrigin()[1])
            inst.setPlacementStatus("PLACED")
            connect_supplies(self.block, inst)
            self.fillers[(row, site)] = inst

    def free_count(self):
        return sum(row.count(FREE) for row in self.state)

    def nearest(self, width, x, y, limit):
        """Lower-left corner of the free run of `width` sites nearest to (x, y)."""
        best = None
        for index in sorted(range(len(self.rows)), key=lambda i: abs(self.rows[i].getOrigin()[1] - y)):
            row = self.rows[index]
            origin_x, origin_y = row.getOrigin()
            dy = abs(origin_y - y)
            if dy > limit or (best is not None and dy >= best[0]):
                break
            state = self.state[index]
            count = len(state)
            centre = min(max(0, (x - origin_x) // self.site_width), count - width)
            for step in range(count):
                found = None
                for site in (centre - step, centre + step):
                    if 0 <= site <= count - width and not any(state[site:site + width]):
                        found = site
                        break
                if found is not None:
                    cost = dy + abs(origin_x + found * self.site_width - x)
                    if best is None or cost < best[0]:
                        best = (cost, index, found)
                    break
                if best is not None and step * self.site_width > best[0]:
                    break
        return best

    def place(self, inst, x, y, limit=100000):
        width = inst.getMaster().getWidth() // self.site_width
        best = self.nearest(width, x, y, limit)
        if best is None:
            raise SystemExit(f"error: no free site within {limit} of ({x}, {y}) for {inst.getName()}")
        _, index, site = best
        row = self.rows[index]
        for used in range(site, site + width):
            self.state[index][used] = OCCUPIED
        for used in range(site, site + width):
            filler = self.fillers.get((index, used))
            if filler is not None:
                self.remove_filler(filler)
        inst.setOrient(row.getOrient())
        inst.setLocation(row.getOrigin()[0] + site * self.site_width, row.getOrigin()[1])
        inst.setPlacementStatus("PLACED")
        return best[0]

    def legalize(self, insts):
        """Moves each cell to the free sites nearest to where it stands, largest first."""
        displacement = 0
        for inst in sorted(insts, key=lambda i: (-i.getMaster().getWidth(), i.getName())):
            x, y = inst.getLocation()
            displacement = max(displacement, self.place(inst, x, y))
        print(f"legalized {len(insts)} cells, largest move {displacement / 1000:.1f} um, "
              f"{len(self.removed_fillers)} fillers removed, {self.refills} fillers added")
