"""Read and edit the port arcs of a block timing model (Liberty from write_timing_model).

Shared by flow/write_models.py and flow/check_models.py. A model holds one cell
with one pin group per port; each timing() group names its related_pin and
timing_type before its tables. Tables are scalar (constraints) or indexed by the
output load (clock-to-output delays and transitions).
"""
import re

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;\s*$')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(([^)]*)\)\s*\{\s*$')
INDEX = re.compile(r'^(\s*index_1\(")([^"]*)("\);\s*)$')
CAPACITANCE = re.compile(r'^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;\s*$')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')


class Table:
    def __init__(self, pin, related, timing_type, name, template):
        self.pin, self.related, self.timing_type = pin, related, timing_type
        self.name, self.template = name, template
        self.index = None
        self.values = None
        self.values_line = None

    def at(self, load):
        """The table's value at a load in fF, linear between the points and beyond them."""
        if self.index is None:
            if len(self.values) != 1:
                raise ValueError(f"{self.pin} {self.name}: {len(self.values)} values without an index")
            return self.values[0]
        xs, ys = self.index, self.values
        if len(xs) != len(ys) or len(xs) < 2:
            raise ValueError(f"{self.pin} {self.name}: index and values differ in length")
        k = 0
        while k < len(xs) - 2 and load > xs[k + 1]:
            k += 1
        return ys[k] + (ys[k + 1] - ys[k]) * (load - xs[k]) / (xs[k + 1] - xs[k])


def numbers(text):
    return [float(item) for item in text.replace(' ', '').split(',') if item]


def pin_capacitances(lines):
    """{pin: capacitance in fF}; a chip's timing adds it to the load of an output."""
    found = {}
    pin = None
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            continue
        match = CAPACITANCE.match(line)
        if match and pin is not None and pin not in found:
            found[pin] = float(match.group(1))
    return found


def parse(lines):
    """Tables of every port arc: {(pin, related_pin, timing_type, table name): Table}."""
    tables = {}
    pin = None
    depth = 0
    timing_depth = None
    related = timing_type = None
    current = None
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if TIMING.match(line):
            timing_depth = depth
            related = timing_type = None
        match = ATTRIBUTE.match(line)
        if match and timing_depth is not None:
            if match.group(1) == 'related_pin':
                related = match.group(2)
            else:
                timing_type = match.group(2)
        match = TABLE.match(line)
        if match and timing_depth is not None:
            if related is None and timing_type not in ('min_clock_tree_path', 'max_clock_tree_path'):
                raise ValueError(f"line {number + 1}: table before related_pin in {pin}")
            current = Table(pin, related, timing_type, match.group(1), match.group(2))
            key = (pin, related, timing_type, match.group(1))
            if key in tables:
                raise ValueError(f"line {number + 1}: {key} twice")
            tables[key] = current
        if current is not None:
            match = INDEX.match(line)
            if match:
                current.index = numbers(match.group(2))
            match = VALUES.match(line)
            if match:
                current.values = numbers(match.group(2))
                current.values_line = number
                current = None
        depth += line.count('{') - line.count('}')
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
    for key, table in tables.items():
        if table.values is None:
            raise ValueError(f"{key}: no values")
    return tables


def set_values(lines, table, values):
    match = VALUES.match(lines[table.values_line])
    text = ','.join(f'{value:.5f}' for value in values)
    lines[table.values_line] = f'{match.group(1)}{text}{match.group(3)}'
    table.values = list(values)
