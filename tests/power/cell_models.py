#!/usr/bin/env python3
"""Write zero-delay Verilog models of the ASAP7 cells that a netlist uses, from Liberty."""
import argparse
import gzip
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
GROUP = re.compile(r"^\s*(pin|ff|latch|statetable)\s*\(([^)]*)\)")
ATTRIBUTE = re.compile(r"^\s*(direction|function|clocked_on|next_state|clear|preset)\s*:\s*\"?([^\";]*)\"?\s*;")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\\?\S+\s*\(", re.M)

# The kit's clock gate is a statetable, which we do not translate. Its latch is
# transparent while CLK is low and holds ENA or SE through the high phase.
CLOCK_GATE = """module {name} (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK, ENA, SE;
  /* verilator tracing_off */
  reg open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
"""


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    depth = 0
    cell = None
    group = None
    with opener(path, "rt") as stream:
        for line in stream:
            match = CELL.match(line)
            if match and depth == 1:
                name = match.group(1)
                cell = {"pins": {}, "ff": None, "other": False} if name in wanted else None
                if cell is not None:
                    cells[name] = cell
            elif cell is not None and depth == 2:
                match = GROUP.match(line)
                if match:
                    kind, arguments = match.group(1), match.group(2)
                    if kind == "pin":
                        group = cell["pins"].setdefault(arguments.strip().strip('"'), {})
                    elif kind == "ff":
                        states = [word.strip() for word in arguments.split(",")]
                        group = cell["ff"] = {"states": states}
                    else:
                        cell["other"] = True
                        group = None
            elif cell is not None and depth == 3 and group is not None:
                match = ATTRIBUTE.match(line)
                if match:
                    group[match.group(1)] = match.group(2).strip()
            depth += line.count("{") - line.count("}")
            if depth <= 1:
                cell = None
            if depth <= 2:
                group = None


def expression(text):
    tokens = re.findall(r"\w+|[!*+^()]|\S", text)
    out = []
    previous_operand = False
    for token in tokens:
        operand = re.fullmatch(r"\w+", token) is not None or token == ")"
        if token == "(" or re.fullmatch(r"\w+", token) or token == "!":
            if previous_operand:
                out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in "^()" or re.fullmatch(r"\w+", token):
            out.append("1'b" + token if token in ("0", "1") else token)
        else:
            raise ValueError(f"unknown token {token!r} in {text!r}")
        previous_operand = operand and token != "!"
    return " ".join(out)


def model(name, cell):
    if name.startswith("ICG"):
        return CLOCK_GATE.format(name=name)
    if cell["other"]:
        raise ValueError(f"{name} has a latch or statetable that has no model here")
    pins = cell["pins"]
    inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    lines.append("  /* verilator tracing_off */")
    flop = cell["ff"]
    if flop is not None:
        if "clear" in flop or "preset" in flop:
            raise ValueError(f"{name} has an asynchronous clear or preset")
        edge = flop["clocked_on"].strip()
        event = f"negedge {edge[1:].strip()}" if edge.startswith("!") else f"posedge {edge}"
        first, second = flop["states"]
        lines.append(f"  reg {first};")
        lines.append(f"  wire {second} = ~{first};")
        lines.append(f"  always @({event}) {first} <= {expression(flop['next_state'])};")
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ValueError(f"{name}/{pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        wanted = set(INSTANCE.findall(stream.read()))
    cells = {}
    for path in args.liberty:
        read_liberty(path, wanted, cells)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"error: no Liberty cell for {', '.join(missing)}")

    # The activity reader takes pins, so cell ports are dumped and cell internals are not
    text = ["// Generated by tests/power/cell_models.py from the kit's Liberty"]
    for name in sorted(cells):
        try:
            text.append("/* verilator tracing_on */\n" + model(name, cells[name]))
        except ValueError as error:
            sys.exit(f"error: {error}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(text))
    print(f"{len(cells)} cell models written to {args.out}")


if __name__ == "__main__":
    main()
