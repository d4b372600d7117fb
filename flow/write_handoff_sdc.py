#!/usr/bin/env python3
"""Write a stand-alone hand-off SDC of one mode and corner.

The project's SDC (constraints/MODE.sdc) counts every port budget from the
clock arrival at the register nearest the mean arrival, which it finds with
at_mean_arrival from sign-off's sdc.tcl in a timing session of the block. A
chip team has neither. This script takes that arrival as numbers from the port
timing of the final database (flow/port_timing.tcl with the project's SDC, one
mode and corner) and writes the same constraints with each input and output
delay shifted by it: OpenSTA applies a -reference_pin as the latest arrival at
the pin for -max and the earliest for -min, on inputs and outputs alike, and
the script checks that the timing file agrees with that before it uses it.

    write_handoff_sdc.py SDC PORT_TIMING MODE CORNER RUN COMMIT OUTPUT
        [--drop-reference] [--skew CLOCK=PS]

--drop-reference and --skew write the bad copies that the hand-off SDC check
must reject: budgets counted from the clock edge, or one clock's numbers off.
"""
import argparse
import csv
import re
import sys

TOL = 0.001  # ps, rounding of the report


def references(path):
    """{clock: {'max': (ps, pin), 'min': (ps, pin)}} from the port timing rows."""
    found = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            if row['kind'] in ('none', 'bound') or row['reference'] == '-':
                continue
            clock = row['launch'] if row['direction'] == 'input' else row['capture']
            side = row['side']
            value = float(row['reference'])
            pin = row['reference_pin']
            known = found.setdefault(clock, {}).get(side)
            if known is None:
                found[clock][side] = (value, pin, row['port'])
            elif abs(known[0] - value) > TOL or known[1] != pin:
                sys.exit(f"error: {clock} {side}: reference {value} at {pin} for {row['port']} "
                         f"against {known[0]} at {known[1]} for {known[2]}; the ports do not share one reference")
    for clock, sides in found.items():
        for side in ('max', 'min'):
            if side not in sides:
                sys.exit(f"error: no {side} reference for {clock} in {path}")
    return found


DELAY = re.compile(r'^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (?:(-max|-min) )?(-?[0-9.]+) (\[get_ports .*\])$')
MEAN = re.compile(r'^set (\w+) \[at_mean_arrival (\w+)\]$')


def main():
    parser = argparse.ArgumentParser()
    for name in ('sdc', 'port_timing', 'mode', 'corner', 'run', 'commit', 'output'):
        parser.add_argument(name)
    parser.add_argument('--drop-reference', action='store_true')
    parser.add_argument('--skew', action='append', default=[])
    args = parser.parse_args()

    refs = references(args.port_timing)
    skew = {}
    for item in args.skew:
        clock, value = item.split('=')
        skew[clock] = float(value)

    lines = open(args.sdc).read().split('\n')
    variables = {}
    out = []
    i = 0
    while i < len(lines):
        line = lines[i]
        # the clock tree state: the hand-off is of a routed block
        if line == 'if {![info exists ::clock_tree_built]} {':
            while lines[i] != '}':
                i += 1
            i += 1
            continue
        if line == 'if {$::clock_tree_built} {':
            if lines[i + 1].strip() != 'set_propagated_clock [all_clocks]' or lines[i + 2] != '}':
                sys.exit(f"error: {args.sdc}:{i + 1}: unexpected clock tree block")
            out.append('set_propagated_clock [all_clocks]')
            i += 3
            continue
        if line.startswith('#') and 'clock_tree_built' in line:
            i += 1
            continue
        if line == '# Clock tree state' or \
           line.startswith('# The flow reads this file with ideal clocks') or \
           line.startswith('# and the post-tree stages set clock_tree_built') or \
           line.startswith('# environment does.'):
            i += 1
            continue
        if line.startswith('source ') and line.endswith('sdc.tcl'):
            i += 1
            continue
        match = MEAN.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in refs:
                sys.exit(f"error: no reference for {clock} in {args.port_timing}")
            variables[variable] = clock
            late, late_pin, _ = refs[clock]['max']
            early, _, _ = refs[clock]['min']
            late += skew.get(clock, 0.0)
            early += skew.get(clock, 0.0)
            if args.drop_reference:
                out.append(f"# {clock}: reference left out (bad copy for the check)")
            else:
                out.append(f"# {clock}: {late:.3f} ps latest and {early:.3f} ps earliest arrival at "
                           f"{late_pin}")
            i += 1
            continue
        match = DELAY.match(line)
        if match:
            command, variable, side, value, ports = match.groups()
            if variable not in variables:
                sys.exit(f"error: {args.sdc}:{i + 1}: ${variable} is not a reference")
            clock = variables[variable]
            budget = float(value)
            sides = [side] if side else ['-max', '-min']
            for one in sides:
                shift = 0.0
                if not args.drop_reference:
                    shift = refs[clock][one[1:]][0] + skew.get(clock, 0.0)
                delay = budget + shift if command == 'set_input_delay' else budget - shift
                out.append(f"{command} -clock {clock} {one} {delay:.3f} {ports}")
            i += 1
            continue
        code = line.split('#')[0]
        if 'at_mean_arrival' in code or 'clock_tree_built' in code or 'sdc.tcl' in code or \
           any(f'${name}' in code for name in variables):
            sys.exit(f"error: {args.sdc}:{i + 1}: line not understood: {line}")
        out.append(line)
        i += 1

    if not variables:
        sys.exit(f"error: {args.sdc} takes no reference with at_mean_arrival")
    # first line: the title, then where the file comes from
    title = out[0]
    header = [
        title.replace(' (ps, fF)', f', {args.corner} corner, hand-off (ps, fF)'),
        f"# Written by flow/write_handoff_sdc.py from constraints/{args.mode}.sdc and the",
        f"# final database of run {args.run} (commit {args.commit}); make handoff writes it again.",
        "# The project's SDC counts each port budget from the clock arrival at the",
        "# register nearest the mean arrival, found in a timing session of the block.",
        "# Here that arrival is a number of this corner, with the clock port driven as",
        "# below: each input and output delay is the budget shifted by the latest",
        "# arrival for -max and the earliest for -min, as OpenSTA applies a",
        "# -reference_pin. The clocks are propagated through the block's tree.",
    ]
    if args.drop_reference or skew:
        header.append("# BAD COPY for the hand-off SDC check: "
                      + ("reference left out" if args.drop_reference else
                         ", ".join(f"{c} reference off by {v:+.1f} ps" for c, v in skew.items())))
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(header + out[1:]))
    print(f"{args.output}: {args.mode} {args.corner}, references "
          + ", ".join(f"{c} {refs[c]['max'][0]:.3f}/{refs[c]['min'][0]:.3f} ps" for c in sorted(refs)))


if __name__ == '__main__':
    main()
