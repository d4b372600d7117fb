#!/usr/bin/env python3
"""Check the hand-off SDC against the project's SDC, port by port.

    check_handoff_sdc.py [--tolerance PS] PROJECT_TIMING HANDOFF_TIMING [PAIR ...]

Each argument pair is the port timing (flow/port_timing.tcl) of one mode and
corner on the final database, once read with the project's SDC and once with
the hand-off SDC. Every port, side (setup, hold) and edge must have a path in
both or in neither, of the same kind, and the two slacks must agree to within
the tolerance (1 ps). A file that is missing, empty or unparsed fails the check.
It prints one line per mode and corner and ends HANDOFF SDC PASS or FAIL.
"""
import argparse
import csv
import os
import sys

FIELDS = ['port', 'direction', 'side', 'edge', 'kind', 'launch', 'capture', 'slack']


def load(path):
    if not os.path.isfile(path):
        raise ValueError(f"{path}: missing")
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        if reader.fieldnames is None or any(field not in reader.fieldnames for field in FIELDS):
            raise ValueError(f"{path}: not a port timing file")
        for row in reader:
            key = (row['port'], row['side'], row['edge'])
            if key in rows:
                raise ValueError(f"{path}: {key} twice")
            if row['kind'] != 'none':
                try:
                    float(row['slack'])
                except ValueError:
                    raise ValueError(f"{path}: unparsed slack {row['slack']!r} for {key}")
            rows[key] = row
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def compare(project_path, handoff_path, tolerance):
    project = load(project_path)
    handoff = load(handoff_path)
    misses = []
    worst = 0.0
    compared = 0
    for key in sorted(set(project) | set(handoff)):
        mine = project.get(key)
        theirs = handoff.get(key)
        if mine is None or theirs is None:
            misses.append(f"{key}: only in {'the hand-off' if mine is None else 'the project'} timing")
            continue
        if mine['kind'] != theirs['kind'] or mine['capture'] != theirs['capture']:
            misses.append(f"{key}: {mine['kind']} to {mine['capture']} against "
                          f"{theirs['kind']} to {theirs['capture']}")
            continue
        if mine['kind'] == 'none':
            continue
        compared += 1
        gap = float(theirs['slack']) - float(mine['slack'])
        worst = max(worst, abs(gap))
        if abs(gap) > tolerance:
            misses.append(f"{key[0]} {key[1]} {key[2]}: slack {float(mine['slack']):.3f} ps with the "
                          f"project's SDC, {float(theirs['slack']):.3f} ps with the hand-off SDC ({gap:+.3f})")
    return compared, worst, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--tolerance', type=float, default=1.0)
    parser.add_argument('files', nargs='+')
    args = parser.parse_args()
    if len(args.files) % 2:
        sys.exit("error: give the timing files in pairs, project then hand-off")
    failed = False
    for project_path, handoff_path in zip(args.files[0::2], args.files[1::2]):
        name = os.path.basename(handoff_path)
        try:
            compared, worst, misses = compare(project_path, handoff_path, args.tolerance)
        except ValueError as error:
            print(f"{name}: cannot compare: {error}")
            failed = True
            continue
        if compared == 0:
            print(f"{name}: no timed port to compare")
            failed = True
            continue
        verdict = 'FAIL' if misses else 'PASS'
        print(f"{name}: {compared} port paths, largest slack difference {worst:.3f} ps "
              f"(tolerance {args.tolerance} ps), {len(misses)} misses: {verdict}")
        for miss in misses:
            print(f"  miss: {miss}")
        failed = failed or bool(misses)
    print('HANDOFF SDC FAIL' if failed else 'HANDOFF SDC PASS')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
