#!/usr/bin/env python3
"""Azores-MV scan shift simulation of the stitched netlist."""

import argparse
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

CHAINS = 9
CHAIN_LINE = re.compile(r'scan: chain (\d+) length (\d+) (pass|FAIL)')
CLOSING_LINE = re.compile(r'scan shift: (\d+) passed, (\d+) failed')
FLOP_INSTANCE = re.compile(r'^\s*sg13g2_sdf\w+\s+\\?(\S+)\s*\(', re.M)


def cannot_run(message):
    print(f'scan-sim: cannot run: {message}')
    sys.exit(2)


def plain_name(name):
    return re.sub(r'\\(.)', r'\1', name)


def read_report(path):
    if not path.is_file():
        cannot_run(f'no chain report at {path}')
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        words = line.split()
        if len(words) != 6 or words[0] != 'chain' or not words[1].isdigit() or not words[3].isdigit():
            cannot_run(f'{path}:{number}: unreadable line "{line}"')
        chain = int(words[1])
        if chain in chains:
            cannot_run(f'{path}:{number}: chain {chain} listed twice')
        chains[chain] = {'clock': words[2], 'length': int(words[3]),
                         'first': plain_name(words[4]), 'last': plain_name(words[5])}
    if sorted(chains) != list(range(CHAINS)):
        cannot_run(f'{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}')
    if any(chain['length'] < 1 for chain in chains.values()):
        cannot_run(f'{path} gives a chain no flops')
    return chains


def read_order(path, chains):
    if not path.is_file():
        cannot_run(f'no chain order at {path}')
    order = {chain: [] for chain in chains}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or not words[0].isdigit() or int(words[0]) not in order:
            cannot_run(f'{path}:{number}: unreadable line "{line}"')
        order[int(words[0])].append(plain_name(words[1]))
    for chain, flops in order.items():
        report = chains[chain]
        if len(flops) != report['length'] or flops[0] != report['first'] or flops[-1] != report['last']:
            cannot_run(f'chain {chain}: the order file ({len(flops)} flops) and the chain report '
                       f'({report["length"]}) disagree')
    return order


def check_netlist(text, order):
    instances = set(FLOP_INSTANCE.findall(text))
    missing = [flop for flops in order.values() for flop in flops if flop not in instances]
    if missing:
        cannot_run(f'{len(missing)} flops of the chain order are no scan flops of the netlist, '
                   f'for example {missing[0]}')
    total = sum(len(flops) for flops in order.values())
    if total != len(instances):
        cannot_run(f'the netlist has {len(instances)} scan flops and the chains {total}')


# Leave the scan input of the chain's middle flop open
def cut_chain(text, order, chain):
    position = len(order[chain]) // 2
    flop = order[chain][position]
    statement = re.compile(r'^(\s*sg13g2_sdf\w+\s+\\?' + re.escape(flop) + r'\s*\()(.*?)(\);)', re.M | re.S)
    found = statement.search(text)
    if not found:
        cannot_run(f'flop {flop} not found in the netlist')
    pins, count = re.subn(r'\.SCD\([^()]*\)', '.SCD()', found.group(2))
    if count != 1:
        cannot_run(f'flop {flop} has {count} scan inputs')
    print(f'scan: chain {chain} cut at flop {position + 1} of {len(order[chain])} ({flop}), scan input left open')
    return text[:found.start(2)] + pins + text[found.end(2):]


# Exchange the scan inputs of two chains, so each is fed the other's pattern
def swap_chains(text, first, second):
    names = {first: f'scan_in[{second}]', second: f'scan_in[{first}]'}
    swapped, count = re.subn(rf'\bscan_in\[({first}|{second})\]', lambda found: names[int(found.group(1))], text)
    if count < 2:
        cannot_run(f'scan_in[{first}] and scan_in[{second}] are not both connected')
    print(f'scan: scan_in[{first}] and scan_in[{second}] exchanged ({count} connections)')
    return swapped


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


def simulate(command, log_path, timeout):
    print(f'scan: {" ".join(command[:2])} ..., log {log_path}')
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
            found = line.find('scan: ')
            if found >= 0:
                print(line[found:].rstrip('\n'), flush=True)
    status = process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    if timed_out:
        cannot_run(f'the simulation ran past {timeout} s')
    return status, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sim', required=True, help='simulator command with @FILES@, @TOP@, @SEED@ and @ARGS@')
    parser.add_argument('--report', type=Path, required=True, help='chain report of the placement')
    parser.add_argument('--order', type=Path, required=True, help='flop order of the placement')
    parser.add_argument('--netlist', type=Path, required=True)
    parser.add_argument('--models', type=Path, nargs='+', required=True, help='cell and SRAM models')
    parser.add_argument('--bench', type=Path, default=Path('tests/scan/scan_shift_tb.sv'))
    parser.add_argument('--top', default='scan_shift_tb')
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--margin', type=int, default=128, help='shifts beyond the longest chain')
    parser.add_argument('--timeout', type=int, default=600, help='seconds')
    parser.add_argument('--cut', type=int, metavar='CHAIN', help='check a copy with this chain cut')
    parser.add_argument('--swap', type=int, nargs=2, metavar='CHAIN', help='check a copy with these chains exchanged')
    args = parser.parse_args()
    start = time.monotonic()

    # Read the chains and check that they belong to the netlist
    chains = read_report(args.report)
    order = read_order(args.order, chains)
    if not args.netlist.is_file():
        cannot_run(f'no netlist at {args.netlist}')
    for path in args.models + [args.bench]:
        if not path.is_file():
            cannot_run(f'no file at {path}')
    text = args.netlist.read_text()
    check_netlist(text, order)
    print(f'scan: {args.netlist}, chain lengths {" ".join(str(chains[c]["length"]) for c in range(CHAINS))}')

    # Break a copy of the netlist when asked
    args.out.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    if args.cut is not None or args.swap:
        if args.cut is not None:
            text = cut_chain(text, order, args.cut)
        if args.swap:
            text = swap_chains(text, *args.swap)
        netlist = args.out / 'broken.v'
        netlist.write_text(text)

    # Simulate the shift
    files = args.out / 'files.f'
    files.write_text(''.join(f'{path.resolve()}\n' for path in args.models + [netlist, args.bench]))
    plusargs = [f'+chain{chain}={chains[chain]["length"]}' for chain in range(CHAINS)]
    plusargs.append(f'+margin={args.margin}')
    command = simulator_command(args.sim, files, args.top, args.seed, plusargs)
    status, lines = simulate(command, args.out / 'sim.log', args.timeout)

    # Judge the run from its own lines as well as its exit
    results = {}
    for line in lines:
        found = CHAIN_LINE.search(line)
        if found:
            results[int(found.group(1))] = (int(found.group(2)), found.group(3))
    closing = [found for found in map(CLOSING_LINE.search, lines) if found]
    seconds = time.monotonic() - start
    if sorted(results) != list(range(CHAINS)) or not closing:
        for line in lines[-15:]:
            print(f'    {line}')
        cannot_run(f'the simulation (exit {status}) reported {len(results)} of {CHAINS} chains')
    passed = sum(1 for chain in range(CHAINS)
                 if results[chain] == (chains[chain]['length'], 'pass'))
    failed = CHAINS - passed
    if (passed, failed) != (int(closing[-1].group(1)), int(closing[-1].group(2))):
        cannot_run('the bench and its closing line disagree')
    if failed == 0 and status != 0:
        cannot_run(f'every chain passed, but the simulator exited with {status}')
    print(f'scan shift: {passed} passed, {failed} failed, in {seconds:.0f} s')
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
