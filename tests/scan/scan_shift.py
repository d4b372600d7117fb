#!/usr/bin/env python3
"""Scan shift simulation of a shiprock_are netlist through every chain, in Icarus Verilog."""
import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
EXPECTED = {f"scan_in[{index}]": "clk" for index in range(8)} | {"scan_in[8]": "clk_cfg"}

# Bits shifted beyond the longest chain of a clock, all of which must come back
MARGIN = 200


def fail(message):
    print(f"scan: {message}")
    print("SCAN FAIL")
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.fullmatch(r"(scan_in\[\d+\]) (\w+) (\d+)", line)
        member = re.fullmatch(r"  (\S+)", line)
        if header:
            current = header.group(1)
            if current in chains:
                fail(f"{path}:{number}: {current} listed twice")
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
        elif member and current:
            chains[current]["flops"].append(member.group(1))
        else:
            fail(f"{path}:{number}: unparsed line {line!r}")
    for name, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{name} is listed with {chain['length']} flops but names {len(chain['flops'])}")
    return chains


def verilog_name(name):
    """The instance name as write_verilog prints it."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def cut_scan_inputs(text, chains, case):
    """Ties low the SI pin of each flop that the case file names by chain and position."""
    for line in case.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in chains or not fields[1].isdigit():
            fail(f"{case}: unparsed line {line!r}")
        flops = chains[fields[0]]["flops"]
        position = int(fields[1])
        if not 1 <= position <= len(flops):
            fail(f"{case}: {fields[0]} has no flop {position}")
        instance = re.compile(r"(\n\s*SDFH\w+\s+" + re.escape(verilog_name(flops[position - 1]))
                              + r"\s*\([^;]*?\.SI\()([^()]*)(\))")
        text, count = instance.subn(r"\g<1>1'b0\g<3>", text)
        if count != 1:
            fail(f"{case}: found {count} SI pins of {flops[position - 1]} in the netlist")
        print(f"scan: SI of {fields[0]} flop {position} ({flops[position - 1]}) tied low")
    return text


def cell_models(text, work):
    # The platform ships RVT models only. The LVT and SLVT cells have the same
    # function, so run-time copies with the other suffixes serve them.
    work.mkdir(parents=True, exist_ok=True)
    models = []
    sources = [path for path in sorted(STDCELL.glob("asap7sc7p5t_*_RVT_TT_*.v")) if "_SEQ_" not in path.name]
    if len(sources) != 4:
        fail(f"expected four combinational ASAP7 model files under {STDCELL}, found {len(sources)}")
    for flavor in ("R", "L", "SL"):
        for source in sources:
            model = source.read_text()
            if flavor != "R":
                model = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavor, model)
                model = re.sub(r"primitive\b.*?endprimitive", "", model, flags=re.S)
            target = work / f"{source.stem}_{flavor}.v"
            target.write_text(model)
            models.append(target)
    known = {name for path in models + [HERE / "scan_cells.v"]
             for name in re.findall(r"^module\s+(\w+)", path.read_text(), re.M)}

    # Scan flops and clock gates map onto our own models, and cells without
    # pins (taps, fillers, decaps) get empty modules
    instances = re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\((\s*\))?", text, re.M)
    masters = {master for master, _ in instances if master != "module"}
    pinned = {master for master, empty in instances if not empty}
    wrappers = []
    for master in sorted(masters - known):
        if re.fullmatch(r"SDFHx\d_ASAP7_75t_(R|L|SL)", master):
            wrappers.append(f"module {master} (output QN, input D, input SE, input SI, input CLK);\n"
                            f"  scan_flop model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\nendmodule\n")
        elif re.fullmatch(r"ICGx\w+_ASAP7_75t_(R|L|SL)", master):
            wrappers.append(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                            f"  scan_clock_gate model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n")
        elif master not in pinned:
            wrappers.append(f"module {master};\nendmodule\n")
        else:
            fail(f"no simulation model for {master}")
    target = work / "cell_wrappers.v"
    target.write_text("".join(wrappers))
    return models + [HERE / "scan_cells.v", target]


def read_trace(path, width, cycles):
    lines = path.read_text().splitlines() if path.is_file() else []
    if len(lines) != cycles:
        fail(f"{path} has {len(lines)} cycles, expected {cycles}")
    for line in lines:
        if not re.fullmatch(f"[01xz]{{{width}}}", line):
            fail(f"{path}: unparsed line {line!r}")
    # Bit 0 first, and entry j is the output after rising edge j
    return [None] + [line[::-1] for line in lines]


def follows(outputs, bits, lag, parity):
    return all(outputs[cycle] == str(bits[cycle - lag] ^ parity) for cycle in range(lag, len(outputs)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path, help="Verilog netlist of shiprock_are")
    parser.add_argument("chains", type=pathlib.Path, help="chain list written by the scan stitch")
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/scan/shift"))
    parser.add_argument("--cut", type=pathlib.Path, help="case file of flops whose SI is tied low")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in (args.netlist, args.chains, args.cut):
        if path is not None and not path.is_file():
            fail(f"missing {path}")
    chains = read_chains(args.chains)
    for name in sorted(set(chains) - set(EXPECTED)):
        fail(f"{name} is not a chain of shiprock_are")
    for name, clock in EXPECTED.items():
        if name not in chains:
            print(f"{name:12} {clock:8} FAIL: missing from the chain list")
        elif chains[name]["clock"] != clock:
            print(f"{name:12} {chains[name]['clock']:8} FAIL: listed on {chains[name]['clock']}, expected {clock}")
    if set(chains) != set(EXPECTED) or any(chains[name]["clock"] != clock for name, clock in EXPECTED.items()):
        fail("the chain list does not describe the nine chains")

    # Netlist and models
    args.work.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    text = netlist.read_text()
    if args.cut:
        netlist = args.work / "cut_netlist.v"
        netlist.write_text(cut_scan_inputs(text, chains, args.cut))
    models = cell_models(text, args.work / "models")

    # Patterns, one row per shift cycle with scan_in[8] leftmost
    core_cycles = max(chains[name]["length"] for name, clock in EXPECTED.items() if clock == "clk") + MARGIN
    config_cycles = chains["scan_in[8]"]["length"] + MARGIN
    rows = max(core_cycles, config_cycles)
    if rows > 65536:
        fail(f"{rows} shift cycles exceed the testbench pattern memory")
    generator = random.Random(args.seed)
    bits = {name: [generator.randint(0, 1) for _ in range(rows)] for name in EXPECTED}
    patterns = args.work / "patterns.txt"
    patterns.write_text("".join("".join(str(bits[f"scan_in[{index}]"][row]) for index in range(8, -1, -1)) + "\n"
                                for row in range(rows)))

    # Compile and run
    binary = args.work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
                       str(HERE / "scan_shift_tb.v"), str(netlist), *map(str, models)]
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run iverilog: {error}")
    (args.work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-4000:])
        fail("compile failed")
    core_trace = args.work / "core_trace.txt"
    config_trace = args.work / "config_trace.txt"
    for trace in (core_trace, config_trace):
        trace.unlink(missing_ok=True)
    run_command = ["vvp", "-n", str(binary), f"+patterns={patterns}", f"+core_trace={core_trace}",
                   f"+config_trace={config_trace}", f"+core_cycles={core_cycles}", f"+config_cycles={config_cycles}"]
    try:
        result = subprocess.run(run_command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout} s")
    except OSError as error:
        fail(f"cannot run vvp: {error}")
    (args.work / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SCAN TB done" not in result.stdout:
        print((result.stdout + result.stderr)[-4000:])
        fail("simulation did not finish")
    traces = {"clk": read_trace(core_trace, 8, core_cycles), "clk_cfg": read_trace(config_trace, 1, config_cycles)}

    # Each chain returns its own pattern, delayed by its length, and inverted
    # once per flop because the stitch links QN to SI directly
    failures = 0
    for name, clock in EXPECTED.items():
        index = int(name[8:-1])
        length = chains[name]["length"]
        parity = length % 2
        outputs = [None] + [line[index % 8] for line in traces[clock][1:]]
        unknown = [cycle for cycle in range(length, len(outputs)) if outputs[cycle] not in "01"]
        summary = f"{name:12} {clock:8} {length:5} flops  {'inverting' if parity else 'non-inverting':13}"
        if unknown:
            problem = f"scan_out[{index}] is {outputs[unknown[0]]} after the flush ({len(unknown)} cycles from cycle {unknown[0]})"
        elif follows(outputs, bits[name], length, parity):
            problem = None
        else:
            matches = [(lag, flip) for lag in range(1, len(outputs) - 64) for flip in (0, 1)
                       if follows(outputs, bits[name], lag, flip)]
            if not matches:
                problem = "scan_out does not follow scan_in at any delay"
            else:
                lag, flip = matches[0]
                kind = "short" if lag < length else "long" if lag > length else "of the wrong parity"
                problem = (f"chain is {kind}: scan_out follows scan_in {lag} cycles later"
                           f"{', inverted' if flip else ', not inverted'}")
        if problem:
            failures += 1
            print(f"{summary} FAIL: {problem}")
        else:
            print(f"{summary} PASS")

    if failures:
        fail(f"{failures} of {len(EXPECTED)} chains failed")
    print("SCAN PASS")


if __name__ == "__main__":
    main()
