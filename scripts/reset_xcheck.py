#!/usr/bin/env python3
"""Azores-MV four-state reset check of the RTL and the placed netlist."""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

OUTPUTS = ['in_ready', 'out_valid', 'out_sof', 'out_eol', 'reg_ack', 'scan_out']
RESULT_LINE = re.compile(r'xcheck: (\w+) (pass|FAIL)(.*)')
CLOSING_LINE = re.compile(r'xcheck: (\d+) passed, (\d+) failed')


def cannot_run(message):
    print(f'xcheck: cannot run: {message}')
    sys.exit(2)


def read_design(path):
    if not path.is_file():
        cannot_run(f'no design description at {path}')
    try:
        design = json.loads(path.read_text())
        files = [Path(name) for name in design['files']]
        periods = {clock['port']: float(clock['period_ns']) for clock in design['clocks']}
    except (ValueError, KeyError, TypeError) as error:
        cannot_run(f'{path} is unreadable: {error}')
    for port in ('clk_core', 'clk_reg'):
        if port not in periods:
            cannot_run(f'{path} gives no period for {port}')
    return files, periods


# Copy the RTL and delete the reset assignment of one register
def drop_reset(files, target, signal, folder):
    copies = []
    dropped = None
    for path in files:
        copy = folder / path
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, copy)
        copies.append(copy)
        if path != target:
            continue
        lines = copy.read_text().splitlines(keepends=True)
        assignment = re.compile(rf'^\s*{re.escape(signal)}\s*<=\s*[^;]*;\s*$')
        condition = None
        for number, line in enumerate(lines):
            if re.search(r'\bif\s*\(', line):
                condition = line
            if assignment.match(line) and condition and re.search(r'if\s*\(\s*!\s*\w*rst\w*\s*\)', condition):
                del lines[number]
                dropped = number + 1
                break
        copy.write_text(''.join(lines))
    if dropped is None:
        cannot_run(f'no reset assignment of {signal} in {target}')
    print(f'xcheck: copy of the RTL in {folder}, reset of {signal} deleted ({target}:{dropped})')
    return copies


def simulator_command(template, files, top, seed, plusargs):
    words = shlex.split(template)
    if not any('@FILES@' in word for word in words) or not any('@TOP@' in word for word in words):
        cannot_run(f'the simulator command "{template}" has no @FILES@ or @TOP@')
    command = []
    for word in words:
        if word == '@ARGS@':
            command += plusargs
        else:
            command.append(word.replace('@FILES@', str(files)).replace('@TOP@', top).replace('@SEED@', str(seed)))
    return command


def simulate(name, command, log_path, timeout):
    print(f'xcheck {name}: {" ".join(command[:2])} ..., log {log_path}')
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        cannot_run(f'simulator did not start: {error}')
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    lines = []
    with open(log_path, 'w') as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip('\n'))
            found = line.find('xcheck: ')
            if found >= 0 and not CLOSING_LINE.search(line):
                print(f'xcheck {name}: {line[found + 8:].rstrip()}', flush=True)
    status = process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    if timed_out:
        cannot_run(f'the {name} simulation ran past {timeout} s')
    return status, lines


def judge(name, status, lines):
    results = {}
    for line in lines:
        found = RESULT_LINE.search(line)
        if found and found.group(1) in OUTPUTS:
            results[found.group(1)] = found.group(2)
    closing = [found for found in map(CLOSING_LINE.search, lines) if found]
    if sorted(results) != sorted(OUTPUTS) or not closing:
        for line in lines[-15:]:
            print(f'    {line}')
        cannot_run(f'the {name} simulation (exit {status}) reported {len(results)} of {len(OUTPUTS)} outputs')
    passed = sum(1 for result in results.values() if result == 'pass')
    failed = len(OUTPUTS) - passed
    if (passed, failed) != (int(closing[-1].group(1)), int(closing[-1].group(2))):
        cannot_run(f'the {name} bench and its closing line disagree')
    if failed == 0 and status != 0:
        cannot_run(f'every {name} output passed, but the simulator exited with {status}')
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sim', required=True, help='simulator command with @FILES@, @TOP@, @SEED@ and @ARGS@')
    parser.add_argument('--design', type=Path, default=Path('design.json'))
    parser.add_argument('--netlist', type=Path, help='placed netlist')
    parser.add_argument('--models', type=Path, nargs='+', required=True, help='cell and SRAM models')
    parser.add_argument('--bench', type=Path, default=Path('tests/xcheck/reset_xcheck_tb.sv'))
    parser.add_argument('--top', default='reset_xcheck_tb')
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=300, help='seconds for each simulation')
    parser.add_argument('--drop-reset', metavar='FILE:SIGNAL', help='check a copy of the RTL in which SIGNAL has no reset')
    args = parser.parse_args()
    start = time.monotonic()

    # Collect the sources of each design
    rtl_files, periods = read_design(args.design)
    for path in rtl_files + args.models + [args.bench]:
        if not path.is_file():
            cannot_run(f'no file at {path}')
    args.out.mkdir(parents=True, exist_ok=True)
    if args.drop_reset:
        target, _, signal = args.drop_reset.partition(':')
        if Path(target) not in rtl_files or not signal:
            cannot_run(f'--drop-reset {args.drop_reset} names no RTL file and signal')
        rtl_files = drop_reset(rtl_files, Path(target), signal, args.out / 'source')
    designs = {'rtl': rtl_files}
    if args.netlist:
        if not args.netlist.is_file():
            cannot_run(f'no netlist at {args.netlist}')
        designs['netlist'] = [args.netlist]
    plusargs = [f'+core_period={periods["clk_core"]}', f'+reg_period={periods["clk_reg"]}']

    # Simulate reset on each design
    passed = 0
    failed = 0
    for name, sources in designs.items():
        files = args.out / f'{name}.f'
        files.write_text(''.join(f'{path.resolve()}\n' for path in args.models + sources + [args.bench]))
        command = simulator_command(args.sim, files, args.top, args.seed, plusargs)
        status, lines = simulate(name, command, args.out / f'{name}.log', args.timeout)
        design_passed, design_failed = judge(name, status, lines)
        passed += design_passed
        failed += design_failed

    seconds = time.monotonic() - start
    print(f'reset xcheck: {passed} passed, {failed} failed, in {seconds:.0f} s')
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
