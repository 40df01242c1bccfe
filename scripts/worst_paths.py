#!/usr/bin/env python3
"""Azores-MV worst path of each group from a sign-off run's timing tables."""

import argparse
import os
import sys

GROUPS = [
    'clk_core register to register',
    'tile SRAM read to capture',
    'tile SRAM inputs',
    'clock gate enables',
    'accumulator read-modify-write',
    'input link',
    'output link',
    'clk_reg register to register',
    'register port inputs',
    'register port outputs',
    'bounded crossings',
    'reset recovery clk_core',
    'reset recovery clk_reg',
    'reset removal clk_core',
    'reset removal clk_reg',
    'scan ports',
]


def read_table(path):
    """Clock of every register and the slack rows of one sta.tsv."""
    clocks, rows = {}, []
    if not os.path.isfile(path):
        raise SystemExit(f"worst_paths: FAIL, no timing table at {path}")
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'sink':
                if len(fields) != 4:
                    raise SystemExit(f"worst_paths: FAIL, {path}:{number} is no sink row")
                clocks[fields[2].rsplit('/', 1)[0]] = fields[1]
            elif fields[0] == 'slack':
                if len(fields) != 7:
                    raise SystemExit(f"worst_paths: FAIL, {path}:{number} is no slack row")
                rows.append({'check': fields[2], 'slack': float(fields[4]),
                             'end': fields[5], 'start': fields[6]})
    if not clocks or not rows:
        raise SystemExit(f"worst_paths: FAIL, {path} has {len(clocks)} sinks and {len(rows)} slack rows")
    return clocks, rows


def clock_of(pin, clocks):
    """A port stands for itself, an SRAM pin runs on clk_core, a register on its sink's clock."""
    if '/' not in pin:
        return 'port'
    instance = pin.rsplit('/', 1)[0]
    if instance.endswith('u_macro'):
        return 'clk_core'
    return clocks.get(instance, 'unknown')


def group_of(row, clocks):
    start, end, check = row['start'], row['end'], row['check']
    start_clock, end_clock = clock_of(start, clocks), clock_of(end, clocks)
    if check in ('recovery', 'removal'):
        return f"reset {check} {end_clock}"
    if start.startswith('scan_') or end.startswith('scan_'):
        return 'scan ports'
    if start.startswith('in_') or end.startswith('in_'):
        return 'input link'
    if start.startswith('out_') or end.startswith('out_'):
        return 'output link'
    if start_clock == 'port' and start.startswith(('reg_', 'rst_')):
        return 'register port inputs'
    if end_clock == 'port' and end.startswith('reg_'):
        return 'register port outputs'
    if end.endswith('/GATE') and start_clock != 'unknown':
        return 'clock gate enables'
    if 'unknown' in (start_clock, end_clock):
        return 'unknown'
    if start_clock != end_clock:
        return 'bounded crossings'
    if 'u_vaccum' in start.split('.')[0] or 'u_vaccum' in end.split('.')[0]:
        return 'accumulator read-modify-write'
    if 'u_tile_sram.u_macro/' in start:
        return 'tile SRAM read to capture'
    if 'u_tile_sram.u_macro/' in end:
        return 'tile SRAM inputs'
    return f"{start_clock} register to register"


def worst(path, late):
    clocks, rows = read_table(path)
    checks = ('setup', 'output setup', 'recovery') if late else ('hold', 'output hold', 'removal')
    best = {}
    unknown = 0
    for row in rows:
        if row['check'] not in checks:
            continue
        group = group_of(row, clocks)
        if group == 'unknown':
            unknown += 1
            continue
        if group not in best or row['slack'] < best[group]['slack']:
            best[group] = row
    if unknown:
        raise SystemExit(f"worst_paths: FAIL, {unknown} paths in {path} have a pin of no known clock")
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('runs', nargs='+', help='LABEL=FOLDER of a sign-off run')
    args = parser.parse_args()

    print("group\trun\tcheck\tslack_ns\tendpoint\tstartpoint")
    for run in args.runs:
        label, folder = run.split('=', 1)
        for corner, late in (('slow_1p08V_125C', True), ('fast_1p32V_m40C', False)):
            table = os.path.join(folder, 'timing', 'func', corner, 'sta.tsv')
            print(f"worst_paths: reading {table}", file=sys.stderr)
            best = worst(table, late)
            for group in GROUPS:
                row = best.get(group)
                if row is None:
                    continue
                print(f"{group}\t{label}\t{row['check']} {corner.split('_')[0]}\t{row['slack']:.3f}\t"
                      f"{row['end']}\t{row['start']}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
