#!/usr/bin/env python3
"""Four-state reset check of a netlist of shiprock_are in Icarus Verilog."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7" / "verilog"


def cell_models(work):
    # The platform ships RVT models only. The LVT and SLVT cells have the same
    # function, so run-time copies with the other suffixes serve them.
    work.mkdir(parents=True, exist_ok=True)
    models = []
    sources = sorted((PLATFORM / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        sys.exit("xcheck: no ASAP7 cell models under %s" % PLATFORM)
    for flavor in ("R", "L", "SL"):
        for source in sources:
            text = source.read_text()
            if flavor != "R":
                text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavor, text)
                # user primitives are defined once, in the RVT copy
                text = re.sub(r"primitive\b.*?endprimitive", "", text, flags=re.S)
            target = work / ("%s_%s.v" % (source.stem, flavor))
            target.write_text(text)
            models.append(target)
    # Icarus cannot parse the macros' specify paths, and they carry no delay
    for name in ("fakeram7_256x256.v", "fakeram_256x128.v"):
        text = (PLATFORM / name).read_text()
        text = re.sub(r"specify\b.*?endspecify", "", text, flags=re.S)
        target = work / name
        target.write_text(text)
        models.append(target)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+", help="Verilog files of the design under test")
    parser.add_argument("--work", default="build/xcheck")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    for path in args.netlist:
        if not pathlib.Path(path).is_file():
            sys.exit("xcheck: missing %s" % path)
    models = cell_models(work / "models")
    binary = work / "xcheck.vvp"
    compile_cmd = ["iverilog", "-g2012", "-o", str(binary), "-s", "xcheck_tb",
                   str(HERE / "xcheck_tb.v"), *args.netlist, *map(str, models)]
    result = subprocess.run(compile_cmd, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit("xcheck: compile failed")
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit("xcheck: simulation timed out")
    log = result.stdout + result.stderr
    (work / "run.log").write_text(log)
    lines = [line for line in log.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    if result.returncode != 0 or not lines or lines[-1] != "XCHECK PASS":
        sys.exit("xcheck: FAIL")
    print("xcheck: PASS")


if __name__ == "__main__":
    main()
