# Spare cell groups for metal-only ECOs, placed in filled sites clear of M1 to V2
import collections
import fnmatch
import math
import os
import re
import sys
import time

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_sites import low_shapes  # noqa: E402

SPARE_VT = "R"
SPARE_RADIUS = 20.0
# The lattice comes out at 26.00 x 25.92 um, whose corners lie 18.4 um from the
# centre. That leaves about 1.5 um for a group that lands off its target.
SPARE_PITCH = 27.0
GATE_REACH = (10.0, 20.0, 40.0)
FLOP_REACH = (10.0, 20.0, 40.0, 80.0)

# Kinds of a group, with the master pattern and count
# The flop has no pattern: it is the design's own flop master.
GROUP = (
    ("flop", None, 2),
    ("nand", "NAND2x*", 2),
    ("nor", "NOR2x*", 2),
    ("inv", "INVx*", 2),
    ("mux", "MUX2*", 1),
    ("aoi", "AOI21x*", 1),
    ("oai", "OAI21x*", 1),
    ("buf", "BUFx*", 1),
)
TIES = (("tielo", "TIELOx*"), ("tiehi", "TIEHIx*"))


def dont_use_patterns():
    patterns = os.environ.get("DONT_USE_CELLS")
    if patterns is None:
        settings = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.mk")
        with open(settings) as handle:
            patterns = re.search(r"^export DONT_USE_CELLS\s*=\s*(.*)$", handle.read(), re.M).group(1)
    return patterns.split()


def pick_master(db, pattern, dont_use):
    found = [master for lib in db.getLibs() for master in lib.getMasters()
             if fnmatch.fnmatchcase(master.getName(), f"{pattern}_ASAP7_75t_{SPARE_VT}")]
    if not found:
        return None
    allowed = [master for master in found
               if not any(fnmatch.fnmatchcase(master.getName(), rule) for rule in dont_use)]
    return min(allowed or found, key=lambda master: (master.getWidth(), master.getName()))


def design_flop(block, db):
    masters = collections.Counter(inst.getMaster().getName() for inst in block.getInsts())
    flops = collections.Counter()
    for name, count in masters.items():
        pins = {mterm.getName(): mterm.getSigType() for mterm in db.findMaster(name).getMTerms()}
        if "CLOCK" in pins.values() and "D" in pins:
            flops[name] = count
    if not flops:
        sys.exit("error: no flops in the design")
    name = flops.most_common(1)[0][0]
    return db.findMaster(re.sub(r"_[A-Z]+$", f"_{SPARE_VT}", name)), name


class SiteMap:
    def __init__(self, block):
        rows = list(block.getRows())
        site = rows[0].getSite()
        self.width, self.height = site.getWidth(), site.getHeight()
        self.x0 = min(row.getOrigin()[0] for row in rows)
        self.y0 = min(row.getOrigin()[1] for row in rows)
        self.lines = max((row.getOrigin()[1] - self.y0) // self.height for row in rows) + 1
        self.columns = max((row.getBBox().xMax() - self.x0) // self.width for row in rows)
        self.inrow = numpy.zeros((self.lines, self.columns), bool)
        self.orient = {}
        for row in rows:
            x, y = row.getOrigin()
            if (x - self.x0) % self.width or (y - self.y0) % self.height or row.getSite().getName() != site.getName():
                sys.exit(f"error: {row.getName()} is off the site grid")
            line = (y - self.y0) // self.height
            if self.orient.setdefault(line, row.getOrient()) != row.getOrient():
                sys.exit(f"error: {row.getName()} turns against the other rows at y {y}")
            first = (x - self.x0) // self.width
            self.inrow[line, first:first + row.getSiteCount()] = True

    def span(self, xmin, ymin, xmax, ymax):
        # Sites whose area overlaps the box, edges excluded
        lines = (max(0, (ymin - self.y0) // self.height), min(self.lines, -((self.y0 - ymax) // self.height)))
        columns = (max(0, (xmin - self.x0) // self.width), min(self.columns, -((self.x0 - xmax) // self.width)))
        return lines, columns

    def span_box(self, box):
        return self.span(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def vt_of(name):
    return name.rsplit("_", 1)[1]


def add_spares(block):
    started = time.time()
    db = block.getDataBase()
    tech = db.getTech()
    micron = block.getDbUnitsPerMicron()
    dont_use = dont_use_patterns()

    # Masters
    kinds = []
    flop, flop_source = design_flop(block, db)
    print(f"flop: {flop.getName()} (the design's flops are mostly {flop_source})")
    for kind, pattern, count in GROUP:
        master = flop if pattern is None else pick_master(db, pattern, dont_use)
        if master is None:
            print(f"{kind}: no {pattern} master in the library, left out of the groups")
            continue
        if any(fnmatch.fnmatchcase(master.getName(), rule) for rule in dont_use):
            print(f"{kind}: {master.getName()} is on the dont-use list")
        kinds += [(kind, master)] * count
    ties = {}
    for kind, pattern in TIES:
        ties[kind] = pick_master(db, pattern, dont_use)
        if ties[kind] is None:
            sys.exit(f"error: no {pattern} master in the library")
    for kind, master in sorted(set(kinds), key=lambda item: item[0]) + sorted(ties.items()):
        print(f"  {kind:6s} {master.getName()}")

    # Site map: rows, fill and other cells
    sites = SiteMap(block)
    vt_tags = []
    fill_vt = numpy.zeros((sites.lines, sites.columns), numpy.int8)
    filler_at = numpy.full((sites.lines, sites.columns), -1, numpy.int32)
    fillers = []
    filler_masters = collections.defaultdict(set)
    is_filler = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        name = master.getName()
        if name not in is_filler:
            is_filler[name] = master.getType() == "CORE_SPACER" and name.startswith("FILLER")
        if not is_filler[name]:
            continue
        vt = vt_of(name)
        if vt not in vt_tags:
            vt_tags.append(vt)
        filler_masters[vt].add(master)
        (line, _), (first, last) = sites.span_box(inst.getBBox())
        fill_vt[line, first:last] = vt_tags.index(vt) + 1
        filler_at[line, first:last] = len(fillers)
        fillers.append(inst)
    if SPARE_VT not in vt_tags:
        vt_tags.append(SPARE_VT)
    spare_code = vt_tags.index(SPARE_VT) + 1
    filled_before = int(numpy.count_nonzero(fill_vt))
    if filled_before == 0:
        sys.exit("error: no filler cells, so no site qualifies; the spare step needs the filled database")

    # Wiring over the sites
    # Shapes are grown by the metal spacing, so that the pins of a new cell keep clear
    # of a wire that ends at its edge.
    margin = max(tech.findLayer(name).getSpacing() for name in ("M1", "M2"))
    blocked = numpy.zeros((sites.lines, sites.columns), bool)
    shapes = 0
    for xmin, ymin, xmax, ymax in low_shapes(block):
        (line_lo, line_hi), (first, last) = sites.span(xmin - margin, ymin - margin, xmax + margin, ymax + margin)
        blocked[line_lo:line_hi, first:last] = True
        shapes += 1
    free = sites.inrow & (fill_vt > 0) & ~blocked
    free_before = int(numpy.count_nonzero(free))
    print(f"{shapes} M1, M2, V1 and V2 shapes; {filled_before} filled sites, {free_before} of them clear of the wiring")

    windows = {}

    def free_windows(line):
        if line not in windows:
            edges = numpy.diff(numpy.concatenate(([0], free[line].astype(numpy.int8), [0])))
            windows[line] = (numpy.flatnonzero(edges == 1), numpy.flatnonzero(edges == -1))
        return windows[line]

    def tail_matches(line, end):
        # The fill right of a cell must carry that cell's own implant, as the flow's
        # fill does: a filler run takes the threshold flavour of the cell on its left.
        tail = fill_vt[line, end:]
        stop = int(numpy.argmin(tail > 0)) if not tail.all() else len(tail)
        return bool((tail[:stop] == spare_code).all())

    def best_slot(size, x, y, reach):
        best = None
        line_lo = max(0, int((y - reach - sites.y0) // sites.height))
        line_hi = min(sites.lines - 1, int((y + reach - sites.y0) // sites.height))
        for line in range(line_lo, line_hi + 1):
            dy = abs(sites.y0 + (line + 0.5) * sites.height - y)
            if best is not None and dy >= best[0]:
                continue
            starts, ends = free_windows(line)
            near = (ends * sites.width + sites.x0 > x - reach) & (starts * sites.width + sites.x0 < x + reach)
            near &= ends - starts >= size
            for start, end in zip(starts[near], ends[near]):
                wanted = round((x - sites.x0) / sites.width - size / 2)
                for column in (min(max(wanted, start), end - size), end - size):
                    if not tail_matches(line, column + size):
                        continue
                    distance = math.hypot(sites.x0 + (column + size / 2) * sites.width - x, dy)
                    if best is None or distance < best[0]:
                        best = (distance, line, int(column))
        return best

    # Cells and fill
    spares, new_fillers, nets = [], [], []
    removed = 0

    def refill(line, first, last, vt):
        column = first
        for master in sorted(filler_masters[vt], key=lambda master: -master.getWidth()):
            size = master.getWidth() // sites.width
            while last - column >= size:
                inst = odb.dbInst.create(block, master, f"FILLER_spare_{len(new_fillers)}")
                inst.setOrient(sites.orient[line])
                inst.setLocation(sites.x0 + column * sites.width, sites.y0 + line * sites.height)
                inst.setPlacementStatus("PLACED")
                fill_vt[line, column:column + size] = vt_tags.index(vt) + 1
                filler_at[line, column:column + size] = len(fillers)
                fillers.append(inst)
                new_fillers.append(inst)
                column += size
        if column != last:
            sys.exit(f"error: no filler fits {last - column} sites in row line {line}")

    def place(master, name, x, y, reaches):
        nonlocal removed
        size = master.getWidth() // sites.width
        for reach in reaches:
            slot = best_slot(size, x, y, reach * micron)
            if slot is not None:
                break
        else:
            sys.exit(f"error: no free sites for {name} within {reaches[-1]} um")
        _, line, column = slot
        end = column + size
        for index in sorted(set(filler_at[line, column:end].tolist())):
            filler = fillers[index]
            _, (first, last) = sites.span_box(filler.getBBox())
            vt = vt_of(filler.getMaster().getName())
            odb.dbInst.destroy(filler)
            removed += 1
            fill_vt[line, first:last] = 0
            filler_at[line, first:last] = -1
            if first < column:
                refill(line, first, column, vt)
            if last > end:
                refill(line, end, last, SPARE_VT)
        inst = odb.dbInst.create(block, master, name)
        inst.setOrient(sites.orient[line])
        inst.setLocation(sites.x0 + column * sites.width, sites.y0 + line * sites.height)
        inst.setPlacementStatus("PLACED")
        fill_vt[line, column:end] = 0
        free[line, column:end] = False
        windows.pop(line, None)
        return inst

    def inputs(inst):
        return [iterm for iterm in inst.getITerms()
                if iterm.getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND")]

    # Standard-cell area as a 1 um grid of points
    core = block.getCoreArea()
    step = micron
    xs = numpy.arange(core.xMin() + step // 2, core.xMax(), step)
    ys = numpy.arange(core.yMin() + step // 2, core.yMax(), step)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    lines = ((grid_y - sites.y0) // sites.height).astype(int)
    columns = ((grid_x - sites.x0) // sites.width).astype(int)
    inside = sites.inrow[lines, columns]
    points = numpy.stack((grid_x[inside], grid_y[inside]), axis=1).astype(float)

    # Targets on a lattice, each moved into the standard-cell area of its own lattice cell
    across = math.ceil(core.dx() / (SPARE_PITCH * micron))
    up = math.ceil(core.dy() / (SPARE_PITCH * micron))
    pitch_x, pitch_y = core.dx() / across, core.dy() / up
    targets = []
    for j in range(up):
        for i in range(across):
            cell = ((points[:, 0] >= core.xMin() + i * pitch_x) & (points[:, 0] < core.xMin() + (i + 1) * pitch_x)
                    & (points[:, 1] >= core.yMin() + j * pitch_y) & (points[:, 1] < core.yMin() + (j + 1) * pitch_y))
            if not cell.any():
                continue
            members = points[cell]
            centre = members.mean(axis=0)
            targets.append(members[numpy.argmin(((members - centre) ** 2).sum(axis=1))])

    # Groups
    def add_tie(kind, prefix, x, y):
        tie = place(ties[kind], f"{prefix}_{kind}1", x, y, GATE_REACH)
        net = odb.dbNet.create(block, f"{prefix}_{kind}")
        next(iterm for iterm in tie.getITerms() if iterm.getIoType() == "OUTPUT").connect(net)
        nets.append(net)
        spares.append(tie)
        return tie, net

    def centre_of(boxes):
        return ((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2,
                (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2)

    def add_group(target):
        prefix = f"spare_g{len(centres) + 1:0{digits}d}"
        numbers = collections.Counter()

        # Gates around the high tie
        tie, high = add_tie("tiehi", prefix, *target)
        boxes = [tie.getBBox()]
        for kind, master in sorted(kinds, key=lambda item: -item[1].getWidth()):
            if kind == "flop":
                continue
            numbers[kind] += 1
            inst = place(master, f"{prefix}_{kind}{numbers[kind]}", *target, GATE_REACH)
            for iterm in inputs(inst):
                iterm.connect(high)
            spares.append(inst)
            boxes.append(inst.getBBox())
        centres.append(centre_of(boxes))

        # Flops around the low tie
        # Over the dense middle of the array no stretch of a flop's width is clear of
        # M2 wiring, so the flops may land farther out, and the low tie goes with them.
        group_flops = []
        near = target
        for kind, master in kinds:
            if kind == "flop":
                numbers[kind] += 1
                group_flops.append(place(master, f"{prefix}_{kind}{numbers[kind]}", *near, FLOP_REACH))
                near = centre_of([inst.getBBox() for inst in group_flops])
        tie, low = add_tie("tielo", prefix, *near)
        for inst in group_flops:
            for iterm in inputs(inst):
                iterm.connect(low)
            spares.append(inst)
            flop_centres.append(centre_of([inst.getBBox()]))

    def farthest(positions):
        nearest = numpy.full(len(points), numpy.inf)
        for x, y in positions:
            nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - x, points[:, 1] - y))
        worst = int(numpy.argmax(nearest))
        return nearest[worst] / micron, points[worst]

    # A point still farther than the radius from every group gets a group of its own,
    # one at a time, farthest first.
    centres, flop_centres = [], []
    digits = 3 if len(targets) >= 100 else 2
    for target in targets:
        add_group(target)
    lattice_groups = len(centres)
    distance, worst = farthest(centres)
    while distance > SPARE_RADIUS and len(centres) < 2 * lattice_groups:
        print(f"point ({worst[0] / micron:.1f}, {worst[1] / micron:.1f}) is {distance:.1f} um from a group, one more")
        add_group(worst)
        distance, worst = farthest(centres)
    flop_distance, flop_worst = farthest(flop_centres)

    # Supplies and dont_touch
    # A dont_touch flop stops the clock tree builder from connecting it, so the
    # flops stay free.
    block.globalConnect(False, False)
    for inst in spares + new_fillers:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                sys.exit(f"error: {inst.getName()}/{iterm.getMTerm().getName()} has no supply net")
    for inst in spares:
        if "_flop" not in inst.getName():
            inst.setDoNotTouch(True)

    # Summary
    counts = collections.Counter(re.sub(r"\d+$", "", inst.getName().split("_", 2)[2]) for inst in spares)
    filled_after = int(numpy.count_nonzero(fill_vt))
    free_after = int(numpy.count_nonzero(sites.inrow & (fill_vt > 0) & ~blocked))
    print(f"groups: {len(centres)} ({lattice_groups} on the lattice), pitch {pitch_x / micron:.2f} x {pitch_y / micron:.2f} um")
    print("spares by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    print(f"spares: {len(spares)}")
    print(f"farthest point from a group centre: {distance:.2f} um at ({worst[0] / micron:.1f}, {worst[1] / micron:.1f}),"
          f" {len(points)} points on a 1 um grid")
    print(f"farthest point from a spare flop: {flop_distance:.2f} um at"
          f" ({flop_worst[0] / micron:.1f}, {flop_worst[1] / micron:.1f})")
    print(f"fillers removed {removed}, added {len(new_fillers)}")
    print(f"filled sites {filled_before} before, {filled_after} after; clear of the wiring {free_before} before, {free_after} after")
    print(f"spare step took {time.time() - started:.1f} s")
    return spares + new_fillers, nets


def check_spares(block):
    # Own check on the database: no spare under M1 to V2 wiring, supply pins on their rails
    spares = [inst for inst in block.getInsts() if fnmatch.fnmatchcase(inst.getName(), "spare_*")]
    if not spares:
        print("check: no spare cells found")
        return False
    boxes = numpy.array([[inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax()]
                         for inst in spares])
    faults = 0
    for xmin, ymin, xmax, ymax in low_shapes(block):
        under = numpy.flatnonzero((boxes[:, 0] < xmax) & (boxes[:, 2] > xmin) & (boxes[:, 1] < ymax) & (boxes[:, 3] > ymin))
        for index in under:
            faults += 1
            if faults <= 20:
                print(f"check: {spares[index].getName()} lies under an M1 to V2 shape at"
                      f" ({xmin}, {ymin}) ({xmax}, {ymax})")

    rails = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") and net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getWireShapeType() == "FOLLOWPIN" and not box.isVia() and box.getTechLayer().getName() == "M1":
                        rails[net.getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for inst in spares:
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pin = iterm.getBBox()
            touch = net is not None and any(xmin <= pin.xMin() and pin.xMax() <= xmax and ymin < pin.yMax() and pin.yMin() < ymax
                                            for xmin, ymin, xmax, ymax in rails[net.getName()])
            if not touch:
                faults += 1
                print(f"check: {inst.getName()}/{iterm.getMTerm().getName()} is not on a rail of its net")
    print(f"check: {len(spares)} spare cells, {faults} faults")
    return faults == 0


if __name__ == "__main__":
    from openroad import Design, Tech

    if sys.argv[1] == "--check":
        database, output, net_list = sys.argv[2], None, None
    else:
        database, output = sys.argv[1:3]
        net_list = sys.argv[3] if len(sys.argv) > 3 else None

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()

    if output is not None:
        _, nets = add_spares(block)
        print("new nets, unrouted:")
        for net in nets:
            print(f"  {net.getName()}")
        if net_list:
            with open(net_list, "w") as handle:
                handle.writelines(f"{net.getName()}\n" for net in nets)

    passed = check_spares(block)

    # evalTclString returns a Tcl error as its result and raises nothing, so the
    # check runs under catch.
    if design.evalTclString("catch {check_placement -verbose}") != "0":
        sys.exit("error: check_placement failed")
    print("check_placement passed")
    if not passed:
        sys.exit("error: spare cell check failed")
    if output is not None:
        design.writeDb(output)
