#!/usr/bin/env python3
"""Cell count and area by unit of a flat netlist."""

import collections
import re
import sys


def read_liberty(paths):
    """Area and output pins of each cell."""
    area = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as text:
            for line in text:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*area\s*:\s*([\d.]+)', line)
                if found and cell and cell not in area:
                    area[cell] = float(found.group(1))
                found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                if pin and re.match(r'\s*direction\s*:\s*"?output', line):
                    outputs[cell].add(pin)
    return area, outputs


def read_netlist(path):
    """Instances as (master, name, {pin: [nets]}) of the flat top module."""
    text = open(path).read()
    instances = []
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin, nets in re.findall(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', body, re.S):
            pins[pin] = re.findall(r'\\\S+|[\w$]+(?:\s*\[\d+\])?', nets)
        instances.append((master, name.lstrip('\\'), pins))
    return instances


def unit_of(name):
    found = re.match(r'(u_\w+|g_bank\[\d+\])\.', name)
    return found.group(1) if found else None


def main():
    netlist, liberty = sys.argv[1], sys.argv[2:]
    area, outputs = read_liberty(liberty)
    instances = read_netlist(netlist)
    print(f"units: {len(instances)} instances in {netlist}")

    # nets and their drivers
    driver = {}
    for index, (master, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if pin in outputs.get(master, ()) or re.sub(r'\[\d+\]$', '', pin) in outputs.get(master, ()):
                for net in nets:
                    driver[net] = index

    # Logic without a unit in its name joins the unit of the nearest
    # register or macro that it feeds.
    unit = [unit_of(name) for _, name, _ in instances]
    queue = collections.deque(i for i, u in enumerate(unit) if u)
    while queue:
        index = queue.popleft()
        master, _, pins = instances[index]
        for pin, nets in pins.items():
            if pin in outputs.get(master, ()):
                continue
            for net in nets:
                source = driver.get(net)
                if source is not None and unit[source] is None:
                    unit[source] = unit[index]
                    queue.append(source)

    rows = collections.OrderedDict()
    for (master, name, pins), owner in zip(instances, unit):
        owner = owner or 'top'
        row = rows.setdefault(owner, {'cells': 0, 'registers': 0, 'macros': 0, 'area': 0.0})
        if master.startswith('RM_'):
            row['macros'] += 1
            continue
        row['cells'] += 1
        row['area'] += area.get(master, 0.0)
        if re.match(r'sg13g2_s?df', master):
            row['registers'] += 1

    banks = {'cells': 0, 'registers': 0, 'macros': 0, 'area': 0.0}
    print(f"{'unit':18} {'cells':>7} {'registers':>9} {'macros':>6} {'area um2':>11}")
    for owner in sorted(rows, key=lambda u: (u.startswith('g_bank'), int(re.sub(r'\D', '', u) or 0), u)):
        row = rows[owner]
        print(f"{owner:18} {row['cells']:7d} {row['registers']:9d} {row['macros']:6d} {row['area']:11.1f}")
        if owner.startswith('g_bank'):
            for key in banks:
                banks[key] += row[key]
    total = {key: sum(row[key] for row in rows.values()) for key in banks}
    print(f"{'g_bank (all 12)':18} {banks['cells']:7d} {banks['registers']:9d} {banks['macros']:6d} {banks['area']:11.1f}")
    print(f"{'total':18} {total['cells']:7d} {total['registers']:9d} {total['macros']:6d} {total['area']:11.1f}")


if __name__ == '__main__':
    main()
