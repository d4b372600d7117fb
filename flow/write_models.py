#!/usr/bin/env python3
"""Write the hand-off timing models of one corner: a max model and a min model.

    write_models.py TOOL_MODEL PORT_TIMING SDC CORNER RUN COMMIT MAX_OUT MIN_OUT [--edit JSON]

TOOL_MODEL is the Liberty that write_timing_model wrote in the views step. It
leaves out the derates, and holds one clock-to-output table per output from the
longest path. PORT_TIMING is flow/port_timing.tcl on the final database with
the project's SDC in the functional mode at this corner: the worst path of each
port, side and edge as sign-off times it (its derates, its parasitics, a BUFx2
on every input), with the arc at the block's pins (the input driver and the
clock port's driver taken out).

Both models keep the tool's pins, capacitances, transitions and clock tree
paths, and take from the port timing:
  - setup_rising and hold_rising: the derated setup and hold arcs, in both;
  - rising_edge, max model: each delay table moved so that it passes through
    the longest arc at the sign-off load of the port, per edge;
  - rising_edge, min model: likewise through the shortest arc.
A table is read at the SDC load plus the model pin's capacitance, which a
chip's timing adds to the net. It keeps the tool's load slope, since the longest and the shortest path
end in the same output driver. The reset ports, which the SDC bounds with
set_max_delay and no clocked check, keep the tool's arcs. The min model is for
read_liberty -min.

--edit applies a list of deliberate errors to the result ({"model": "max" or
"min", "pin", "timing_type", "table", "delta"} in ps), for the check's bad input.
"""
import argparse
import csv
import fnmatch
import json
import re
import sys

sys.path.insert(0, __import__('os').path.dirname(__file__))
import liberty_arcs  # noqa: E402

LOAD = re.compile(r'^set_load\s+(?:-pin_load\s+)?([0-9.]+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]')


def sdc_loads(path, ports):
    loads = {}
    for line in open(path):
        match = LOAD.match(line.strip())
        if not match:
            continue
        value = float(match.group(1))
        for pattern in match.group(2).split():
            glob = pattern.replace('[', '\x00').replace(']', '\x01')
            glob = glob.replace('\x00', '[[]').replace('\x01', '[]]')
            for port in ports:
                if fnmatch.fnmatchcase(port, glob):
                    loads[port] = value
    return loads


def port_timing(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            rows[(row['port'], row['side'], row['edge'])] = row
    if not rows:
        raise SystemExit(f"error: no rows in {path}")
    return rows


def arc(rows, port, side, edge, kinds):
    row = rows.get((port, side, edge))
    if row is None:
        raise SystemExit(f"error: {port} {side} {edge} is not in the port timing")
    if row['kind'] not in kinds:
        return None, row
    return float(row['arc']), row


def main():
    parser = argparse.ArgumentParser()
    for name in ('tool_model', 'port_timing', 'sdc', 'corner', 'run', 'commit', 'max_out', 'min_out'):
        parser.add_argument(name)
    parser.add_argument('--edit')
    args = parser.parse_args()

    text = open(args.tool_model).read()
    rows = port_timing(args.port_timing)
    outputs = sorted({port for (port, _, _), row in rows.items() if row['direction'] == 'output'})
    loads = sdc_loads(args.sdc, outputs)

    models = {}
    for model in ('max', 'min'):
        lines = text.split('\n')
        tables = liberty_arcs.parse(lines)
        capacitances = liberty_arcs.pin_capacitances(lines)
        kept = []
        for (pin, related, timing_type, name), table in sorted(tables.items()):
            edge = {'rise_constraint': 'rise', 'fall_constraint': 'fall',
                    'cell_rise': 'rise', 'cell_fall': 'fall'}.get(name)
            if edge is None:
                continue
            if timing_type in ('setup_rising', 'hold_rising'):
                side = 'max' if timing_type == 'setup_rising' else 'min'
                value, row = arc(rows, pin, side, edge, ('setup', 'hold'))
                if value is None:
                    if row['kind'] == 'bound':
                        kept.append(f"{pin} {timing_type}")
                        continue
                    raise SystemExit(f"error: the tool's model has {timing_type} on {pin}, "
                                     f"which sign-off does not time ({row['kind']})")
                if row['capture'] != related:
                    raise SystemExit(f"error: {pin}: model related to {related}, timing to {row['capture']}")
                liberty_arcs.set_values(lines, table, [value])
            elif timing_type == 'rising_edge':
                side = model
                value, row = arc(rows, pin, side, edge, ('longest', 'shortest'))
                if value is None:
                    raise SystemExit(f"error: the tool's model has a clock-to-output arc on {pin}, "
                                     f"which sign-off does not time ({row['kind']})")
                if row['launch'] != related:
                    raise SystemExit(f"error: {pin}: model related to {related}, timing launches from {row['launch']}")
                if pin not in loads:
                    raise SystemExit(f"error: no set_load for {pin} in {args.sdc}")
                # a chip's timing adds the pin's own capacitance to the load
                shift = value - table.at(loads[pin] + capacitances.get(pin, 0.0))
                liberty_arcs.set_values(lines, table, [v + shift for v in table.values])
        # every timed port arc must be in the model
        for (port, side, edge), row in rows.items():
            if row['kind'] in ('setup', 'hold'):
                wanted = (port, row['capture'], 'setup_rising' if side == 'max' else 'hold_rising',
                          'rise_constraint' if edge == 'rise' else 'fall_constraint')
            elif row['kind'] in ('longest', 'shortest'):
                wanted = (port, row['launch'], 'rising_edge', 'cell_rise' if edge == 'rise' else 'cell_fall')
            else:
                continue
            if wanted not in tables:
                raise SystemExit(f"error: the tool's model has no {wanted[2]} {wanted[3]} arc on {port}, "
                                 f"which sign-off times ({row['kind']})")
        # the name, and where it comes from
        suffix = '' if model == 'max' else '_min'
        for k, line in enumerate(lines):
            if re.match(r'^library \(', line):
                lines[k] = re.sub(r'^library \(([^)]*)\)', lambda m: f'library ({m.group(1)}{suffix})', line)
            if re.match(r'^\s*comment\s*:', line):
                lines[k] = (f'  comment : "{args.corner} {model} model of run {args.run} (commit {args.commit}), '
                            f'written by flow/write_models.py from write_timing_model and the port timing '
                            f'with sign-off derates; arcs at the pins";')
                break
        models[model] = (lines, tables)

    if args.edit:
        for edit in json.load(open(args.edit)):
            lines, tables = models[edit['model']]
            key = (edit['pin'], edit['related_pin'], edit['timing_type'], edit['table'])
            if key not in tables:
                raise SystemExit(f"error: edit {key} is not in the {edit['model']} model")
            table = tables[key]
            liberty_arcs.set_values(lines, table, [v + edit['delta'] for v in table.values])
            print(f"bad model: {edit['model']} {key} moved by {edit['delta']:+} ps")

    for model, path in (('max', args.max_out), ('min', args.min_out)):
        with open(path, 'w') as handle:
            handle.write('\n'.join(models[model][0]))
    print(f"{args.max_out}, {args.min_out}: {args.corner}, {len(outputs)} outputs with loads, "
          f"tool arcs kept on the bounded ports: {', '.join(kept) if kept else 'none'}")


if __name__ == '__main__':
    main()
