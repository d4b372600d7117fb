"""Requantizer alone in Icarus against SAT_w(RHAZ(acc * M, S)), for every shift and phase.

Prints REQUANT PASS or REQUANT FAIL, and exits 1 on a miss, a missing tool or an unread result.
"""

import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# phase codes of are_pkg, and the INT8 phases
PHASES = {"LSTM": 3, "QUERY": 4, "SCORE": 5, "CONTEXT": 7, "VOCAB": 8}
NARROW = {"QUERY", "CONTEXT"}
VECTORS_PER_SHIFT = 400
EDGES = [0, 1, -1, 2, -2, (1 << 31) - 1, -(1 << 31), 12345, -12345]
MULTIPLIERS = [0, 1, 0x8000, 0xFFFF]


def rhaz(x, shift):
    return x if shift == 0 else (x + (1 << (shift - 1)) - (x < 0)) >> shift


def saturate(x, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, x))


def vectors(seed):
    rng = random.Random(seed)
    lines = []
    names = sorted(PHASES)
    for shift in range(64):
        for n in range(VECTORS_PER_SHIFT):
            acc = rng.choice(EDGES) if n < 60 else rng.randint(-(1 << 31), (1 << 31) - 1)
            mult = rng.choice(MULTIPLIERS) if n % 4 == 0 else rng.randint(0, 0xFFFF)
            phase = names[n % len(names)]
            bits = 8 if phase in NARROW else 16
            result = saturate(rhaz(acc * mult, shift), bits) & 0xFFFF
            lines.append(f"{acc & 0xFFFFFFFF:08x} {mult:04x} {shift:02x} {PHASES[phase]:x} {result:04x}")
    return lines


def fail(message):
    print(f"error: {message}")
    print("REQUANT FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--patch", action="append", default=[], help="patch to apply to rtl/ first, in order")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp", "patch"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", work / "rtl")
    for patch in args.patch:
        text = Path(patch).read_text()
        result = subprocess.run(["patch", "-p1", "--batch", "--no-backup-if-mismatch", "-d", str(work)],
                                input=text, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply: {result.stdout.strip()}")

    lines = vectors(args.seed)
    (work / "vectors.txt").write_text("\n".join(lines) + "\n")
    sources = [HERE / "icg_model.v"] + [work / "rtl" / n for n in ("are_pkg.sv", "are_clock_gate.sv", "are_requant.sv")]
    build = subprocess.run(["iverilog", "-g2012", "-o", str(work / "sim"), str(HERE / "requant_tb.sv")]
                           + [str(s) for s in sources], capture_output=True, text=True)
    if build.returncode != 0:
        fail(f"iverilog: {build.stderr.strip()}")
    run = subprocess.run(["vvp", "-n", str(work / "sim"), f"+vectors={work / 'vectors.txt'}"],
                         capture_output=True, text=True, timeout=600)
    (work / "sim.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("miss:"):
            print(line)
    match = re.search(r"^RESULT (\d+) vectors (\d+) misses$", run.stdout, re.M)
    if run.returncode != 0 or not match:
        fail(f"no result line from the simulation (exit {run.returncode}), see {work / 'sim.log'}")
    count, misses = int(match.group(1)), int(match.group(2))
    if count != len(lines):
        fail(f"{count} of {len(lines)} vectors ran")
    print(f"{count} vectors, shifts 0 to 63, phases {', '.join(sorted(PHASES))}: {misses} misses")
    if misses:
        print("REQUANT FAIL")
        sys.exit(1)
    print("REQUANT PASS")


if __name__ == "__main__":
    main()
