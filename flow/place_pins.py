# Data ports on the south edge in the committed order, control and test ports on the west edge
import fnmatch
import os
import re
import sys

from openroad import Design, Tech

database, pin_list, output = sys.argv[1:4]
settings = os.environ

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


with open(pin_list) as file:
    south = [line.strip() for line in file if line.strip() and not line.startswith("#")]

west_order = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*",
              "clk_cfg", "rst_cfg_n", "scan_en", "scan_mode", "scan_in*", "scan_out*"]
west = []
for pattern in west_order:
    west += sorted((name for name in ports if fnmatch.fnmatch(name, pattern) and name not in west), key=bit_key)

missing = [name for name in south if name not in ports]
unplaced = sorted(set(ports) - set(south) - set(west))
if missing or unplaced or len(set(south)) != len(south):
    sys.exit(f"error: pin list and ports differ (not in design: {missing}, on no edge: {unplaced})")


def track_grid(layer_name, horizontal):
    grid = block.findTrackGrid(tech.getDB().getTech().findLayer(layer_name))
    origin, count, step = (grid.getGridPatternY(0) if horizontal else grid.getGridPatternX(0))
    return origin, step


def place_row(names, layer_name, low, high, horizontal):
    """Spreads the pins evenly between low and high on whole tracks of the layer."""
    origin, step = track_grid(layer_name, horizontal)
    pitch = (high - low) // len(names) // step * step
    if pitch < 2 * step:
        sys.exit(f"error: {len(names)} pins on {layer_name} need more than {(high - low) / dbu:.1f} um")
    first = low + (high - low - pitch * (len(names) - 1)) // 2
    first = origin + (first - origin + step // 2) // step * step
    layer = tech.getDB().getTech().findLayer(layer_name)
    width = layer.getWidth()
    length = max(4 * width, -(-int(layer.getArea() * dbu * dbu) // width))
    for index, name in enumerate(names):
        offset = (first + index * pitch) / dbu
        edge = (length // 2) / dbu
        if horizontal:
            location, size = f"{die.xMin() / dbu + edge} {offset}", f"{length / dbu} {width / dbu}"
        else:
            location, size = f"{offset} {die.yMin() / dbu + edge}", f"{width / dbu} {length / dbu}"
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer_name} -location {{{location}}}"
            f" -pin_size {{{size}}} -force_to_die_boundary -placed_status"
        )
    print(f"{len(names)} pins on {layer_name}, pitch {pitch / dbu:.3f} um")


# South edge under the whole core width
place_row(south, settings["SOUTH_PIN_LAYER"], core.xMin(), core.xMax(), horizontal=False)

# West edge below the macro row, north to south
macro_floor = min((inst.getBBox().yMin() for inst in block.getInsts() if inst.getMaster().isBlock()), default=core.yMax())
floor = macro_floor - int(float(settings["MACRO_HALO"]) * dbu)
place_row(list(reversed(west)), settings["WEST_PIN_LAYER"], core.yMin(), floor, horizontal=True)

design.writeDb(output)
