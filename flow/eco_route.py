# Held wiring, splice and checks of the ECO's routing step
import sys

import odb

DECODE = odb.dbWireDecoder


def fail(message):
    print(f"ECO ROUTE FAIL: {message}", flush=True)
    sys.exit(1)


def read_nets(path):
    with open(path) as listing:
        names = [line.split("#")[0].strip() for line in listing]
    return {name for name in names if name}


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def listed_nets(block, names):
    missing = sorted(name for name in names if block.findNet(name) is None)
    if missing:
        fail(f"{len(missing)} listed nets not in the database, first {missing[0]}")
    return [block.findNet(name) for name in sorted(names)]


# The Python binding cannot return dbWireDecoder::getRect's offsets. They are
# the rectangle opcode's operand and the three operands after it.
def rect_offsets(wire, decoder):
    index = decoder.getJunctionId()
    return [wire.getData(index + offset) for offset in range(4)]


# Shapes of a routed net
# Segments and patches become boxes, vias their name and origin, so that two
# encodings of the same layout compare equal. dbWirePathItr leaves out the
# router's patches (RECT), so the wire is decoded here.
def wire_shapes(wire):
    shapes = []
    decoder = DECODE()
    decoder.begin(wire)
    segment = odb.dbShape()
    layer = None
    point = None
    started = False
    while True:
        opcode = decoder.next()
        if opcode == DECODE.END_DECODE:
            break
        if opcode == DECODE.PATH:
            layer = decoder.getLayer()
            started = False
        elif opcode in (DECODE.POINT, DECODE.POINT_EXT):
            point = decoder.getPoint() if opcode == DECODE.POINT else decoder.getPoint_ext()[:2]
            if started:
                wire.getShape(decoder.getJunctionId(), segment)
                box = segment.getBox()
                shapes.append(("box", layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            started = True
        elif opcode in (DECODE.TECH_VIA, DECODE.VIA):
            via = decoder.getTechVia() if opcode == DECODE.TECH_VIA else decoder.getVia()
            shapes.append(("via", via.getName(), point[0], point[1]))
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            started = True
        elif opcode == DECODE.RECT:
            x0, y0, x1, y1 = rect_offsets(wire, decoder)
            shapes.append(("box", layer.getName(), point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
        elif opcode in (DECODE.RULE, DECODE.ITERM, DECODE.BTERM):
            continue
        else:
            fail(f"{wire.getNet().getName()}: wire opcode {opcode} (junction, short or virtual wire) is not handled")
    return sorted(shapes)


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                shapes.append(("via", via.getName(), x, y))
            else:
                shapes.append(("box", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


def net_shapes(net):
    if net.isSpecial():
        return special_shapes(net)
    wire = net.getWire()
    return wire_shapes(wire) if wire else []


# Held nets
# Every net outside the list keeps its wiring and becomes special with its
# pins, so that the routers leave it alone. Near the listed nets' routes its
# wiring becomes obstructions, one for each wire box and each layer box of a
# via; elsewhere it stays as special wires. The router's checker leaves corner
# spacing against a special net's shapes unchecked (run eco1-trial-3: 4
# markers in the routed scratch block, 303 with the same shapes spliced, 150
# of them corner spacing) but checks it against an obstruction. Obstructions
# everywhere (3.2 million) took the router past 44 GB in its first pass, so
# they stand only within REGION_MARGIN of the listed nets' global-route guides,
# which a first scratch session writes. A net outside the list without wiring
# would stay open, so it stops the step.
#
# The clock nets with a non-default rule keep its wider spacing and more: their
# obstructions grow by the rule's spacing over the layer's, and at least by two
# tracks (below).
REGION_MARGIN = 3.0   # um around each guide
REGION_GRID = 1.0     # um, the region's cells


class Region:
    """Cells of a grid that lie within REGION_MARGIN of a listed net's guide."""

    def __init__(self, guides_path, block):
        self.cells = set()
        dbu = block.getDbUnitsPerMicron()
        self.step = int(REGION_GRID * dbu)
        margin = int(REGION_MARGIN * dbu)
        if guides_path == "-":
            return
        count = 0
        for line in open(guides_path):
            words = line.split()
            if len(words) != 5:
                continue
            x0, y0, x1, y1 = (int(word) for word in words[:4])
            self.cells.update(self.covered(x0 - margin, y0 - margin, x1 + margin, y1 + margin))
            count += 1
        if count == 0:
            fail(f"no guide in {guides_path}")

    def covered(self, x0, y0, x1, y1):
        step = self.step
        return {(i, j) for i in range(x0 // step, x1 // step + 1) for j in range(y0 // step, y1 // step + 1)}

    def near(self, box):
        return not self.cells.isdisjoint(self.covered(*box))


# The tree's root nets (those with a non-default rule) also keep new wires two
# tracks clear of them: in run eco1-trial-4, with only the rule's spacing,
# new wires beside clknet_2_0_0_clk added 2.7 fF of coupling (51.1 to 53.7 fF)
# and put the launch clock of the block's worst path 2.0 ps later.
#
# The other clock nets keep the same two tracks from M3 up. In run
# eco1-trial-5, where only the root nets had them, new nets added 1.4 fF of
# coupling to clknet_leaf_39_clk (eco1_001797_ 0.73 fF, on the next M4 track
# for 6 um), and the launch clock of the worst path (frames[0] to
# head_data[111]) came 2.6 ps later than in run release-1.1: +14.4 ps of setup
# against +16.8. M1 and M2 stay as they are, since there the new cells' pins
# are reached beside the clock pins of their neighbours.
CLOCK_HALO_TRACKS = 2
CLOCK_HALO_FROM = 3   # routing level: M3


def ndr_growth(net, tech):
    grow = {}
    rule = net.getNonDefaultRule()
    if rule is not None:
        for layer in tech.getLayers():
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None and layer.getType() == "ROUTING":
                grow[layer.getName()] = max(layer_rule.getSpacing() - layer.getSpacing(),
                                            CLOCK_HALO_TRACKS * layer.getPitch())
    elif net.getSigType() == "CLOCK":
        for layer in tech.getLayers():
            if layer.getType() == "ROUTING" and layer.getRoutingLevel() >= CLOCK_HALO_FROM:
                grow[layer.getName()] = CLOCK_HALO_TRACKS * layer.getPitch()
    return grow


def held_shapes(net, tech, region):
    """A held net's obstructions (layer, box) and special shapes."""
    grow = ndr_growth(net, tech)
    obstructions = []
    specials = []
    wire = net.getWire()
    for shape in wire_shapes(wire) if wire else []:
        if shape[0] == "via":
            via = tech.findVia(shape[1]) or net.getBlock().findVia(shape[1])
            x, y = shape[2:]
            boxes = [(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                     for box in via.getBoxes()]
        else:
            boxes = [shape[1:]]
        if not any(region.near(box[1:]) for box in boxes):
            specials.append(shape)
            continue
        for name, x0, y0, x1, y1 in boxes:
            extra = grow.get(name, 0)
            obstructions.append((name, x0 - extra, y0 - extra, x1 + extra, y1 + extra))
    return obstructions, specials


def held_nets(block, names):
    return [net for net in block.getNets() if not net.isSpecial() and net.getName() not in names]


def hold(patched, nets_path, guides_path, held_def):
    names = read_nets(nets_path)
    db, block = read_block(patched)
    tech = db.getTech()
    region = Region(guides_path, block)
    routed = [net for net in listed_nets(block, names) if net.getWire()]
    if routed:
        fail(f"{len(routed)} listed nets still have wiring, first {routed[0].getName()}")

    held = 0
    boxes = 0
    shapes = 0
    for net in held_nets(block, names):
        wire = net.getWire()
        if wire is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                fail(f"{net.getName()} is not listed and has no wiring")
        else:
            obstructions, specials = held_shapes(net, tech, region)
            for name, x0, y0, x1, y1 in obstructions:
                odb.dbObstruction_create(block, tech.findLayer(name), x0, y0, x1, y1)
            if specials:
                swire = odb.dbSWire_create(net, "ROUTED")
                for shape in specials:
                    if shape[0] == "via":
                        via = tech.findVia(shape[1]) or block.findVia(shape[1])
                        odb.dbSBox_create(swire, via, shape[2], shape[3], "NONE")
                    else:
                        odb.dbSBox_create(swire, tech.findLayer(shape[1]), *shape[2:], "NONE")
            boxes += len(obstructions)
            shapes += len(specials)
            odb.dbWire_destroy(wire)
            held += 1
        for iterm in net.getITerms():
            iterm.setSpecial()
        net.setSpecial()

    # Fill and tap cells
    # Their only pins are supply pins on the rails, but the router keeps each
    # of them (about 650,000 after fill) in memory and in pin access.
    removed = 0
    for inst in list(block.getInsts()):
        if all(term.getSigType() in ("POWER", "GROUND") for term in inst.getMaster().getMTerms()):
            odb.dbInst_destroy(inst)
            removed += 1
    print(f"{held} nets held as {boxes} obstructions near the guides and {shapes} special shapes, "
          f"{len(region.cells)} um2 of region, {removed} fill and tap cells left out, "
          f"{len(names)} nets to route", flush=True)
    odb.write_def(block, held_def)


# Splice
# The routed scratch block comes from a DEF, so layers and vias are matched
# by name. The router writes paths, points, tech vias and patches only.
def copy_wire(source, net, tech, block):
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = DECODE()
    decoder.begin(source)
    while True:
        opcode = decoder.next()
        if opcode == DECODE.END_DECODE:
            break
        color = decoder.getColor()
        if color is None:
            encoder.clearColor()
        else:
            encoder.setColor(color)
        if opcode == DECODE.PATH:
            layer = tech.findLayer(decoder.getLayer().getName())
            if decoder.peek() == DECODE.RULE:
                decoder.next()
                rule = decoder.getRule()
                ndr = block.findNonDefaultRule(rule.getNonDefaultRule().getName())
                encoder.newPath(layer, decoder.getWireType(), ndr.getLayerRule(layer))
            else:
                encoder.newPath(layer, decoder.getWireType())
        elif opcode == DECODE.POINT:
            x, y = decoder.getPoint()
            encoder.addPoint(x, y)
        elif opcode == DECODE.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            encoder.addPoint(x, y, extension)
        elif opcode == DECODE.TECH_VIA:
            encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == DECODE.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                fail(f"{net.getName()}: via {decoder.getVia().getName()} is not in the patched database")
            encoder.addVia(via)
        elif opcode == DECODE.RECT:
            encoder.addRect(*rect_offsets(source, decoder))
        else:
            fail(f"{net.getName()}: wire opcode {opcode} is not handled by the splice")
    encoder.end()


# Pins of a listed net in one piece
# Wire boxes, via layer boxes and pin shapes that overlap or touch on one
# layer are joined. A net passes when every pin and every shape is in one
# group.
def open_pins(net, tech):
    pieces = []
    for shape in wire_shapes(net.getWire()) if net.getWire() else []:
        if shape[0] == "box":
            pieces.append(("wire", [(shape[1], shape[2:])]))
        else:
            via = tech.findVia(shape[1]) or net.getBlock().findVia(shape[1])
            x, y = shape[2:]
            pieces.append(("wire", [(box.getTechLayer().getName(),
                                     (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                                    for box in via.getBoxes()]))
    for iterm in net.getITerms():
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        pieces.append((name, [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                              for layer, rect in iterm.getGeometries()]))
    for bterm in net.getBTerms():
        pieces.append((bterm.getName(), [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                                         for pin in bterm.getBPins() for box in pin.getBoxes()]))

    parent = list(range(len(pieces)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = {}
    for index, (_, boxes) in enumerate(pieces):
        for layer, box in boxes:
            by_layer.setdefault(layer, []).append((box, index))
    for boxes in by_layer.values():
        boxes.sort()
        for first in range(len(boxes)):
            (x0, y0, x1, y1), index = boxes[first]
            for second in range(first + 1, len(boxes)):
                (u0, v0, u1, v1), other = boxes[second]
                if u0 > x1:
                    break
                if v0 <= y1 and y0 <= v1:
                    parent[root(index)] = root(other)

    groups = {root(index) for index in range(len(pieces))}
    if len(groups) <= 1:
        return []
    main = root(next(index for index, piece in enumerate(pieces) if piece[0] != "wire"))
    return [piece[0] for index, piece in enumerate(pieces) if root(index) != main]


def check(patched_block, names, output_block):
    tech = output_block.getDb().getTech()
    opens = 0
    for net in listed_nets(output_block, names):
        if net.getITermCount() + net.getBTermCount() < 2:
            continue
        away = open_pins(net, tech)
        if away:
            pins = [name for name in away if name != "wire"]
            print(f"  open: {net.getName()}: {len(pins)} pins and {away.count('wire')} shapes apart from the rest"
                  + (f", first pin {pins[0]}" if pins else ""))
            opens += 1

    changed = 0
    for net in patched_block.getNets():
        if net.getName() in names:
            continue
        other = output_block.findNet(net.getName())
        if other is None or net_shapes(net) != net_shapes(other):
            print(f"  changed: {net.getName()}")
            changed += 1
    before = sum(1 for net in patched_block.getNets())
    after = sum(1 for net in output_block.getNets())
    if before != after:
        print(f"  changed: {before} nets before, {after} after")
        changed += 1
    print(f"{len(names)} listed nets, {opens} open; {before - len(names)} other nets, {changed} changed", flush=True)
    if opens or changed:
        fail(f"{opens} open listed nets, {changed} other nets changed")


def splice(patched, nets_path, guides_path, routed, output):
    names = read_nets(nets_path)
    routed_db, routed_block = read_block(routed)
    patched_db, patched_block = read_block(patched)

    # What the router saw as fixed: the held nets' obstructions and special wires
    tech = patched_db.getTech()
    region = Region(guides_path, patched_block)
    expected = []
    moved = 0
    for net in held_nets(patched_block, names):
        obstructions, specials = held_shapes(net, tech, region)
        expected += obstructions
        if sorted(specials) != special_shapes(routed_block.findNet(net.getName())):
            print(f"  held differently: {net.getName()}")
            moved += 1
        if routed_block.findNet(net.getName()).getWire() is not None:
            print(f"  wired in the routed block: {net.getName()}")
            moved += 1
    if moved:
        fail(f"{moved} held nets reached the router with other shapes")
    seen = sorted((obstruction.getBBox().getTechLayer().getName(), obstruction.getBBox().xMin(),
                   obstruction.getBBox().yMin(), obstruction.getBBox().xMax(), obstruction.getBBox().yMax())
                  for obstruction in routed_block.getObstructions())
    if sorted(expected) != seen:
        fail(f"the router saw {len(seen)} obstructions, and the held nets have {len(expected)} near the guides")

    output_db, output_block = read_block(patched)
    tech = output_db.getTech()
    for net in listed_nets(output_block, names):
        source = routed_block.findNet(net.getName()).getWire()
        if source is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                fail(f"{net.getName()} was not routed")
            continue
        copy_wire(source, net, tech, output_block)
        if wire_shapes(net.getWire()) != wire_shapes(source):
            fail(f"{net.getName()}: spliced wire differs from the routed one")
    print(f"wiring of {len(names)} nets spliced", flush=True)

    check(patched_block, names, output_block)
    odb.write_db(output_db, output)


# Release of held nets
# A marker that the router cannot clear lies between a routed net and a held
# one. The held nets that a marker names lose their wires and join the list, so
# that the next attempt routes them too.
def read_markers(drc_path):
    """Type, place and nets of each marker of a router's report."""
    found = []
    for line in open(drc_path):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line
        elif line.startswith("srcs:"):
            nets = frozenset(word[len("net:"):] for word in line.split()[1:] if word.startswith("net:"))
        elif line.startswith("bbox"):
            found.append((kind, line, nets))
    return found


# The checker also marks places of the start database, which sign-off passed
# (183 on run release-1.1's). Only markers that the start lacks, on a routed
# net, count.
#
# A minimum-width marker on one routed net alone lies on the router's own
# patch (an 18 by 15 nm M3 box beside a via in run eco1-trial-4), which the
# router's count leaves out. The start has six of this kind, on M3 and M4, and
# sign-off's drc and routing checks passed them there. Such markers are
# printed and left to those checks; no held net can be released for them.
LEFT_TO_SIGNOFF = "violation type: Min Width"


# The checker works in tiles, and a wire on a track that runs along a tile's
# edge gets markers from that edge alone. Run release-1.1's database had 126
# of its 183 markers on the M2 track at y = 37.98 um; with the gcell grid
# moved by 1 um, 122 of its 220 lay on the track at y = 10.98 um instead. Run
# eco1-trial-6 chased such markers for five attempts (3 to 7), and its routed
# database read 1 new marker with the first grid and 5 with the second, none
# of them at the same place. The check is therefore run with both grids, and a
# marker counts only where both runs give it, of the same kind at the same
# place. A real violation that one grid's tile edge hides is missed here too;
# sign-off's drc and routing checks stay the judges of the routed database.
def new_in(drc_path, names, baseline_path):
    start = {(kind, place) for kind, place, _ in read_markers(baseline_path)}
    return [(kind, place, nets) for kind, place, nets in read_markers(drc_path)
            if (kind, place) not in start and nets & names]


def new_markers(drc_path, names, baseline_path, second=None):
    """New markers on routed nets; with second (report, baseline) of the other
    grid, only those that it gives too."""
    found = new_in(drc_path, names, baseline_path)
    if second is None:
        return found
    other = {(kind, place) for kind, place, _ in new_in(second[0], names, second[1])}
    return [marker for marker in found if marker[:2] in other]


def own_patch(kind, nets):
    return kind == LEFT_TO_SIGNOFF and len(nets) == 1


def marker_nets(drc_path, names, baseline_path, second=None):
    return [nets for kind, place, nets in new_markers(drc_path, names, baseline_path, second)
            if not own_patch(kind, nets)]


def second_grid(drc_path, baseline_path):
    """The other grid's report and baseline, or None for '-' (the router's own
    report of a route that stopped with violations)."""
    if drc_path == "-" and baseline_path == "-":
        return None
    if drc_path == "-" or baseline_path == "-":
        fail("the second grid needs both its report and its baseline")
    return drc_path, baseline_path


def markers(nets_path, drc_path, baseline_path, drc_second, baseline_second):
    names = read_nets(nets_path)
    second = second_grid(drc_second, baseline_second)
    if second is None:
        fail("the checker's verdict needs the second grid's report")
    single = new_in(drc_path, names, baseline_path)
    both = new_markers(drc_path, names, baseline_path, second)
    print(f"{len(single)} new markers on the routed nets with the first grid, "
          f"{len(new_in(second[0], names, second[1]))} with the second, {len(both)} with both", flush=True)
    for kind, place, nets in both:
        if own_patch(kind, nets):
            print(f"  left to sign-off: {kind} at {place} on {' '.join(sorted(nets))}", flush=True)
    found = marker_nets(drc_path, names, baseline_path, second)
    if found:
        fail(f"{len(found)} new markers in {drc_path} on the routed nets, given by both grids")
    print(f"no new marker in {drc_path} on the routed nets that both grids give, apart from any left to "
          f"sign-off above", flush=True)


# A router's marker against an obstruction names no net. The held nets with a
# box or via on the marker's layer within 40 nm of it are taken as named.
NEAR_MARKER = 40  # database units (nm)


def marker_place(place):
    """Layer and box, in database units, of a report's bbox line."""
    words = place.replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ").split()
    numbers = [float(word) for word in words if word.replace(".", "", 1).isdigit()]
    if len(numbers) != 4 or "Layer" not in words:
        fail(f"marker place not understood: {place}")
    return words[words.index("Layer") + 1], [round(number * 1000) for number in numbers]


def held_boxes(block, names):
    tech = block.getDb().getTech()
    return [(net.getName(), held_shapes(net, tech, Everywhere())[0]) for net in held_nets(block, names)]


def nets_at(boxes, layer, box):
    x0, y0, x1, y1 = box[0] - NEAR_MARKER, box[1] - NEAR_MARKER, box[2] + NEAR_MARKER, box[3] + NEAR_MARKER
    return {net for net, shapes in boxes
            if any(name == layer and u0 <= x1 and x0 <= u1 and v0 <= y1 and y0 <= v1 for name, u0, v0, u1, v1 in shapes)}


class Everywhere:
    def near(self, box):
        return True


# A checker's marker between two routed nets alone, which the router's own
# count missed (run eco1-trial-4: a corner-spacing pair of via landings on M2,
# in attempts 2 and 3 alike), names no held net. Where no held net is named at
# all, the first of such a pair keeps this attempt's wiring and is held in the
# next attempt, so that the router meets it as an obstruction.
#
# The router works the same on the same input, so a release that gives back a
# list that an earlier attempt routed would repeat that attempt. In run
# eco1-trial-6 the pair of a start net (_056530_) and a new net on one M2
# track took turns: attempt 5 kept the start net's wiring, attempt 6 marked
# the new net against it and released it again, which gave attempt 5's list
# and database once more. Such a release also frees every held signal net
# with a box on a new marker's layer within WIDEN_NEAR of it, so that the next
# attempt has room that the repeated one lacked. Within 1 um that was 85 nets
# on every layer and 70 on M2 alone around one place in trial 6, mostly the
# M2 landings of pin access.
WIDEN_NEAR = 300  # database units (nm), about eight M2 tracks


def release(patched, nets_path, drc_path, baseline_path, drc_second, baseline_second, routed, output, nets_output,
            earlier):
    names = read_nets(nets_path)
    second = second_grid(drc_second, baseline_second)
    seen = [read_nets(path) for path in earlier.split()]
    db, block = read_block(patched)
    named = set().union(*marker_nets(drc_path, names, baseline_path, second))
    boxes = None
    pairs = []
    for kind, place, nets in new_markers(drc_path, names, baseline_path, second):
        if not nets - names and not own_patch(kind, nets):
            layer, box = marker_place(place)
            boxes = boxes or held_boxes(block, names)
            found = nets_at(boxes, layer, box)
            # A clock net is released only where no signal net is at hand, so
            # that the tree keeps its wiring.
            signals = {name for name in found if block.findNet(name).getSigType() != "CLOCK"}
            found = signals or found
            print(f"  {kind} at {place} against held wiring of {' '.join(sorted(found)) or 'no net'}", flush=True)
            named |= found
            if not found and len(nets) > 1:
                pairs.append(sorted(nets))
    held = sorted(named - names)
    kept = sorted({pair[0] for pair in pairs}) if not held else []
    if not held and not kept:
        fail(f"no held net is named by the markers in {drc_path}")
    if (names | set(held)) - set(kept) in seen:
        boxes = boxes or held_boxes(block, names)
        near = set()
        for kind, place, nets in new_markers(drc_path, names, baseline_path, second):
            if own_patch(kind, nets):
                continue
            layer, box = marker_place(place)
            x0, y0, x1, y1 = box[0] - WIDEN_NEAR, box[1] - WIDEN_NEAR, box[2] + WIDEN_NEAR, box[3] + WIDEN_NEAR
            near |= {net for net, shapes in boxes
                     if block.findNet(net).getSigType() != "CLOCK"
                     and any(name == layer and u0 <= x1 and x0 <= u1 and v0 <= y1 and y0 <= v1
                             for name, u0, v0, u1, v1 in shapes)}
        widened = sorted(near - names - set(held))
        if not widened:
            fail(f"the release repeats an earlier attempt's list, and no held signal net lies on a "
                 f"marker's layer within {WIDEN_NEAR} nm of it")
        print(f"the release repeats an earlier attempt's list: also released {len(widened)} held signal nets "
              f"on the markers' layers within {WIDEN_NEAR} nm of them: {' '.join(widened)}", flush=True)
        held = sorted(set(held) | set(widened))
        kept = []
    for name in held:
        net = block.findNet(name)
        if net is None or net.isSpecial() or net.getWire() is None:
            fail(f"marker net {name} is not a routed signal net")
        odb.dbWire_destroy(net.getWire())
    if kept:
        try:
            routed_db, routed_block = read_block(routed)
        except Exception as error:
            fail(f"the routed scratch block {routed} cannot be read ({error})")
        for name in kept:
            copy_wire(routed_block.findNet(name).getWire(), block.findNet(name), db.getTech(), block)
        print(f"kept the wiring of {len(kept)} routed nets of marked pairs: {' '.join(kept)}", flush=True)
    with open(nets_output, "w") as listing:
        listing.write("".join(f"{name}\n" for name in sorted((names | set(held)) - set(kept))))
    odb.write_db(db, output)
    if held:
        print(f"released {len(held)} held nets named by the markers: {' '.join(held)}", flush=True)


# Held nets released from the start
# The route that closed in the trials released some held nets, whose wiring
# blocked the new nets, in its first attempts (eco/eco1/route_release.txt). The
# stage releases them before its first attempt, which then starts from what
# the trial's closing attempt started from: the spared database without those
# nets' wiring, and the listed nets with them.
def prerelease(patched, nets_path, release_path, output, nets_output):
    names = read_nets(nets_path)
    extra = read_nets(release_path)
    db, block = read_block(patched)
    for name in sorted(extra):
        net = block.findNet(name)
        if net is None or net.isSpecial() or net.getWire() is None or name in names:
            fail(f"{name} of {release_path} is not a held, routed signal net of {patched}")
        odb.dbWire_destroy(net.getWire())
    with open(nets_output, "w") as listing:
        listing.write("".join(f"{name}\n" for name in sorted(names | extra)))
    odb.write_db(db, output)
    print(f"released {len(extra)} held nets before the first attempt: {' '.join(sorted(extra))}", flush=True)


USAGE = {
    "hold": "PATCHED.odb NETS GUIDES HELD.def",
    "splice": "PATCHED.odb NETS GUIDES ROUTED.odb OUTPUT.odb",
    "check": "PATCHED.odb NETS OUTPUT.odb",
    "release": "PATCHED.odb NETS DRC.rpt START.rpt DRC_SECOND.rpt|- START_SECOND.rpt|- ROUTED.odb OUTPUT.odb "
               "OUTPUT_NETS EARLIER_NETS",
    "markers": "NETS DRC.rpt START.rpt DRC_SECOND.rpt START_SECOND.rpt",
    "prerelease": "PATCHED.odb NETS RELEASE_LIST OUTPUT.odb OUTPUT_NETS",
}


def main():
    command, *arguments = sys.argv[1:] or [""]
    if command not in USAGE or len(arguments) != len(USAGE[command].split()):
        fail("usage: " + "; ".join(f"{name} {files}" for name, files in USAGE.items()))
    if command == "hold":
        hold(*arguments)
    elif command == "splice":
        splice(*arguments)
    elif command == "release":
        release(*arguments)
    elif command == "markers":
        markers(*arguments)
    elif command == "prerelease":
        prerelease(*arguments)
    else:
        patched, nets_path, output = arguments
        check(read_block(patched)[1], read_nets(nets_path), read_block(output)[1])


if __name__ == "__main__":
    main()
