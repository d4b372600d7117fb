#!/usr/bin/env python3
"""Check the hand-off timing models against sign-off's timing of the ports.

    check_models.py --corner SS --timing PORT_TIMING --signoff STA_TSV --sdc SDC \
        --max MAX_LIB --min MIN_LIB [--tolerance PS] [--table OUT]

PORT_TIMING is flow/port_timing.tcl on the final database with sign-off's
libraries, parasitics and the project's SDC, functional mode, at this corner;
STA_TSV is the facts file of sign-off's own timing run of the same mode and
corner (timing/func/CORNER/sta.tsv in its run folder). The check

1. holds the port timing to sign-off: every output port's worst setup and hold
   slack, and every input port's worst path whose endpoint sign-off lists with
   that port as its start, must agree with sign-off's slack to 0.1 ps;
2. holds each model arc to the arc at the pins that this timing gives, per port
   and edge: setup and hold of the inputs in both models, the longest
   clock-to-output in the max model and the shortest in the min model, at the
   port's load in the SDC plus the model pin's capacitance, as a chip's timing
   reads it. An arc that is optimistic by more than the
   tolerance (2 ps) is a miss: a setup or hold constraint or a longest delay
   that is smaller, or a shortest delay that is larger. A timed arc missing from
   a model is a miss too.

The reset ports, which the SDC bounds with set_max_delay and no clocked check,
have no arc to compare and are listed. It prints the worst entries by port
group, and ends MODELS PASS or MODELS FAIL. Missing or unparsed input fails.
"""
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import liberty_arcs  # noqa: E402
from write_models import sdc_loads  # noqa: E402

GROUPS = [('frame_*, weight_*', re.compile(r'^(frame|weight)_')),
          ('token_*, score_*', re.compile(r'^(token|score)_')),
          ('cfg_*', re.compile(r'^cfg_')),
          ('scan_*[7:0]', re.compile(r'^scan_(in|out)\[[0-7]\]$')),
          ('scan_*[8]', re.compile(r'^scan_(in|out)\[8\]$')),
          ('rst_n, rst_cfg_n', re.compile(r'^rst_'))]


def group(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return 'other'


def signoff_slacks(path):
    """{('out', port, side): ps} and {('in', port, side): {endpoint pin: ps}}."""
    if not os.path.isfile(path):
        raise SystemExit(f"error: {path} is missing")
    found = {}
    rows = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack':
                continue
            if len(fields) != 7:
                raise SystemExit(f"error: {path}: unparsed slack row {line!r}")
            _, side, check, is_output, value, end, start = fields
            rows += 1
            ps = float(value) * 1000.0
            if is_output == '1':
                found[('out', end, side)] = min(ps, found.get(('out', end, side), ps))
            else:
                found.setdefault(('in', start, side), {})[end] = ps
    if not rows:
        raise SystemExit(f"error: {path}: no slack rows")
    return found


def main():
    parser = argparse.ArgumentParser()
    for name in ('corner', 'timing', 'signoff', 'sdc', 'max', 'min'):
        parser.add_argument('--' + name, required=True)
    parser.add_argument('--tolerance', type=float, default=2.0)
    parser.add_argument('--table')
    parser.add_argument('--tool', help="write_timing_model's own model, printed beside for comparison only")
    args = parser.parse_args()

    for path in (args.timing, args.max, args.min, args.sdc):
        if not os.path.isfile(path):
            raise SystemExit(f"error: {path} is missing")
    rows = {}
    with open(args.timing) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            rows[(row['port'], row['side'], row['edge'])] = row
    if not rows:
        raise SystemExit(f"error: no rows in {args.timing}")
    models = {}
    capacitances = {}
    for model in ('max', 'min'):
        lines = open(getattr(args, model)).read().split('\n')
        try:
            models[model] = liberty_arcs.parse(lines)
            capacitances[model] = liberty_arcs.pin_capacitances(lines)
        except ValueError as error:
            raise SystemExit(f"error: {getattr(args, model)}: {error}")
    tool = tool_caps = None
    if args.tool:
        lines = open(args.tool).read().split('\n')
        tool = liberty_arcs.parse(lines)
        tool_caps = liberty_arcs.pin_capacitances(lines)
    outputs = sorted({row['port'] for row in rows.values() if row['direction'] == 'output'})
    loads = sdc_loads(args.sdc, outputs)
    signoff = signoff_slacks(args.signoff)

    misses = []
    # 1. the port timing against sign-off's slacks
    agreed = unlisted = 0
    worst_gap = 0.0
    ports = sorted({(row['port'], row['direction'], row['side']) for row in rows.values()})
    for port, direction, side in ports:
        timed = [rows[(port, side, edge)] for edge in ('rise', 'fall')
                 if rows[(port, side, edge)]['kind'] not in ('none',)]
        if not timed:
            continue
        worst = min(timed, key=lambda row: float(row['slack']))
        slack = float(worst['slack'])
        if direction == 'output':
            theirs = signoff.get(('out', port, side))
        else:
            ends = signoff.get(('in', port, side), {})
            matching = [ps for end, ps in ends.items() if end.startswith(worst['other'] + '/')]
            theirs = min(matching) if matching else None
        if theirs is None:
            unlisted += 1
            continue
        agreed += 1
        gap = slack - theirs
        worst_gap = max(worst_gap, abs(gap))
        if abs(gap) > 0.1:
            misses.append(f"{port} {side}: port timing {slack:.3f} ps, sign-off {theirs:.3f} ps")
    if agreed == 0:
        misses.append("no port slack could be held to sign-off's report")

    # 2. the model arcs against the arcs at the pins
    entries = []
    bounded = set()
    for (port, side, edge), row in sorted(rows.items()):
        kind = row['kind']
        if kind == 'bound':
            bounded.add(port)
            continue
        if kind == 'none':
            continue
        truth = float(row['arc'])
        if kind in ('setup', 'hold'):
            timing_type = 'setup_rising' if kind == 'setup' else 'hold_rising'
            key = (port, row['capture'], timing_type, edge + '_constraint')
            checks = [(model, key) for model in ('max', 'min')]
        else:
            timing_type = 'rising_edge'
            key = (port, row['launch'], timing_type, 'cell_' + edge)
            checks = [('max' if kind == 'longest' else 'min', key)]
        for model, key in checks:
            table = models[model].get(key)
            if table is None:
                misses.append(f"{port} {kind} {edge}: no {timing_type} {key[3]} arc in the {model} model")
                continue
            if kind in ('longest', 'shortest'):
                if port not in loads:
                    misses.append(f"{port}: no set_load in {args.sdc}")
                    continue
                value = table.at(loads[port] + capacitances[model].get(port, 0.0))
            else:
                value = table.at(0.0)
            # optimism: how much the model lets the chip get away with
            optimism = truth - value if kind != 'shortest' else value - truth
            tool_optimism = None
            if tool is not None and key in tool:
                load = loads.get(port, 0.0) + tool_caps.get(port, 0.0) if kind in ('longest', 'shortest') else 0.0
                tool_value = tool[key].at(load)
                tool_optimism = truth - tool_value if kind != 'shortest' else tool_value - truth
            entries.append((group(port), kind, port, edge, model, value, truth, optimism, tool_optimism))
            if optimism > args.tolerance:
                misses.append(f"{port} {kind} {edge} ({model} model): {value:.2f} ps against "
                              f"{truth:.2f} ps at the pins, optimistic by {optimism:.2f} ps")

    print(f"models {os.path.basename(args.max)} and {os.path.basename(args.min)}, corner {args.corner}")
    print(f"port slacks held to sign-off's report: {agreed} agree (largest difference {worst_gap:.3f} ps), "
          f"{unlisted} whose worst endpoint sign-off lists from another start")
    print(f"reset ports bounded by set_max_delay, no arc compared: {', '.join(sorted(bounded)) or 'none'}")
    print(f"{len(entries)} arcs compared, tolerance {args.tolerance} ps; worst entry per port group and check "
          f"(model, at the pins, optimism; negative is pessimistic):")
    table_rows = []
    for name, _ in GROUPS + [('other', None)]:
        for kind in ('setup', 'hold', 'longest', 'shortest'):
            mine = [entry for entry in entries if entry[0] == name and entry[1] == kind]
            if not mine:
                continue
            entry = max(mine, key=lambda item: item[7])
            tools = [item for item in mine if item[8] is not None]
            worst_tool = max(tools, key=lambda item: item[8]) if tools else None
            tool_text = (f"; tool model up to {worst_tool[8]:+.2f} ps ({worst_tool[2]} {worst_tool[3]})"
                         if worst_tool else "")
            line = (f"  {name:18} {kind:8} {entry[2]:16} {entry[3]:4} {entry[4]} model {entry[5]:9.2f} "
                    f"pins {entry[6]:9.2f} optimism {entry[7]:+7.2f} ps ({len(mine)} arcs){tool_text}")
            print(line)
            table_rows.append([args.corner, name, kind, entry[2], entry[3], entry[4],
                               f"{entry[5]:.2f}", f"{entry[6]:.2f}", f"{entry[7]:+.2f}", str(len(mine)),
                               f"{worst_tool[8]:+.2f}" if worst_tool else "-",
                               f"{worst_tool[2]} {worst_tool[3]}" if worst_tool else "-"])
    if args.table:
        with open(args.table, 'w') as handle:
            handle.write('\t'.join(['corner', 'group', 'check', 'port', 'edge', 'model', 'model_ps',
                                    'pins_ps', 'optimism_ps', 'arcs', 'tool_optimism_ps', 'tool_worst']) + '\n')
            for row in table_rows:
                handle.write('\t'.join(row) + '\n')
    for miss in misses:
        print(f"  miss: {miss}")
    print('MODELS FAIL' if misses else 'MODELS PASS')
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
