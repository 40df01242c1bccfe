#!/usr/bin/env python3
"""Azores-MV pin order for the neighbours."""

import argparse
import os
import re
import shlex
import sys

from check_floorplan import pin_rules, read_def, read_lef_sizes, read_settings, unescape

FILES = {'north': 'pins_north.tsv', 'south': 'pins_south.tsv'}
COLUMNS = ['order', 'pin', 'bus', 'bit', 'edge', 'x_um', 'y_um', 'layer', 'width_um', 'direction', 'interface']
EDGES = ('north', 'south', 'west', 'east', 'inside')
DIRECTIONS = ('input', 'output', 'inout', 'feedthru')

# DEF orientations as maps of a shape's offset from the pin's origin
ORIENTS = {
    'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


def read_signal_pins(path, die_dbu):
    """Signal pins of a DEF with their shape in database units and the die edge that it touches."""
    text = open(path).read()
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.S | re.M)
    if not section:
        raise PinError(f"{path} has no PINS section")
    pins = []
    for statement in re.split(r';\s*\n', section.group(1)):
        head = re.search(r'-\s+(\S+)\s+\+\s+NET', statement)
        if not head:
            continue
        name = unescape(head.group(1))
        use = re.search(r'\+\s+USE\s+(\w+)', statement)
        if use and use.group(1) in ('POWER', 'GROUND'):
            continue
        direction = re.search(r'\+\s+DIRECTION\s+(\w+)', statement)
        shapes = re.findall(r'\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
        place = re.search(r'\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', statement)
        if not direction or len(shapes) != 1 or not place or place.group(3) not in ORIENTS:
            raise PinError(f"{path}: pin {name} needs a direction, one shape and a placement, has "
                           f"{len(shapes)} shapes and {'a' if place else 'no'} placement")

        # move the shape to the pin's place
        layer, *corners = shapes[0]
        turn = ORIENTS[place.group(3)]
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        ends = [turn(int(corners[0]), int(corners[1])), turn(int(corners[2]), int(corners[3]))]
        xs = sorted(origin_x + end[0] for end in ends)
        ys = sorted(origin_y + end[1] for end in ends)

        # name the die edge that the shape touches
        if ys[1] == die_dbu[3]:
            edge = 'north'
        elif ys[0] == die_dbu[1]:
            edge = 'south'
        elif xs[0] == die_dbu[0]:
            edge = 'west'
        elif xs[1] == die_dbu[2]:
            edge = 'east'
        else:
            edge = 'inside'
        width = xs[1] - xs[0] if edge in ('north', 'south', 'inside') else ys[1] - ys[0]
        bus = re.fullmatch(r'(.*)\[(\d+)\]', name)
        pins.append({'pin': name, 'bus': bus.group(1) if bus else name, 'bit': bus.group(2) if bus else '-',
                     'edge': edge, 'x': (xs[0] + xs[1]) / 2, 'y': (ys[0] + ys[1]) / 2, 'layer': layer,
                     'width': width, 'direction': direction.group(1).lower()})
    return pins


def interface_of(name, rules):
    for rule in rules:
        if re.fullmatch(rule[0], re.sub(r'\[\d+\]$', '', name)):
            return rule
    return None


def floorplan(def_file, settings_file, lef_files):
    """The layout, its stretches of edge by interface and its signal pins."""
    print(f"pin_order: reading {def_file}")
    if not os.path.isfile(def_file):
        raise PinError(f"no layout at {def_file}")
    settings = read_settings(settings_file)
    sizes = read_lef_sizes(lef_files)
    try:
        design = read_def(def_file)
    except (AttributeError, ValueError) as error:
        raise PinError(f"{def_file} can't be read as a placed DEF ({error})")
    banks = [c for c in design['components'].values() if c.get('master') == settings['tile_master']]
    rules = pin_rules(banks, sizes, settings, design['die'])
    units = design['units']
    die_dbu = [round(value * units) for value in design['die']]
    return design, rules, read_signal_pins(def_file, die_dbu)


def write(args):
    design, rules, pins = floorplan(args.def_file, args.settings, args.lef)
    units = design['units']
    decimals = next((digits for digits in range(7) if 10 ** digits % units == 0), 6)
    middle = (design['die'][1] + design['die'][3]) / 2 * units

    # sort every pin to the file of its long edge
    files = {edge: [] for edge in FILES}
    for pin in pins:
        rule = interface_of(pin['pin'], rules)
        pin['interface'] = rule[4] if rule else 'none'
        if pin['edge'] in FILES:
            side = pin['edge']
        elif rule:
            side = rule[1]
        else:
            side = 'north' if pin['y'] > middle else 'south'
        if pin['edge'] not in FILES:
            print(f"pin_order: warning, {pin['pin']} is on the {pin['edge']} edge, listed with the {side} edge")
        files[side].append(pin)

    # write each edge from the west end
    os.makedirs(args.out, exist_ok=True)
    command = shlex.join(['python3', 'scripts/pin_order.py'] + sys.argv[1:])
    for side, name in FILES.items():
        path = os.path.join(args.out, name)
        with open(path, 'w') as out:
            out.write(f"# Generated from {args.def_file} by: {command}\n")
            out.write('\t'.join(COLUMNS) + '\n')
            ordered = sorted(files[side], key=lambda pin: (pin['x'], pin['y'], pin['pin']))
            for order, pin in enumerate(ordered, 1):
                row = [str(order), pin['pin'], pin['bus'], pin['bit'], pin['edge'],
                       f"{pin['x'] / units:.{decimals}f}", f"{pin['y'] / units:.{decimals}f}", pin['layer'],
                       f"{pin['width'] / units:.{decimals}f}", pin['direction'], pin['interface']]
                out.write('\t'.join(row) + '\n')
        print(f"pin_order: wrote {path}, {len(files[side])} pins")
    return 0


def read_order(path, side, faults):
    """Rows of one pin file by pin name; a line that doesn't parse is a fault."""
    rows = {}
    if not os.path.isfile(path):
        faults.append(f"{path} is missing")
        return rows
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith('# Generated'):
        faults.append(f"{path}:1: no line telling how the file was generated")
    if len(lines) < 2 or lines[1].split('\t') != COLUMNS:
        faults.append(f"{path}:2: header is not {' '.join(COLUMNS)}")
        return rows
    last_x = None
    for number, line in enumerate(lines[2:], 3):
        fields = line.split('\t')
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{len(fields)} columns")
            row = dict(zip(COLUMNS, fields))
            order, x, y, width = int(row['order']), float(row['x_um']), float(row['y_um']), float(row['width_um'])
            if row['edge'] not in EDGES or row['direction'] not in DIRECTIONS:
                raise ValueError(f"edge {row['edge']}, direction {row['direction']}")
            if not re.fullmatch(r'\d+|-', row['bit']) or not row['layer'] or row['pin'] in rows:
                raise ValueError(f"bit {row['bit']}, layer '{row['layer']}' or a repeated pin")
        except ValueError as error:
            faults.append(f"{path}:{number}: can't parse '{line}' ({error})")
            continue
        if order != number - 2 or (last_x is not None and x < last_x):
            faults.append(f"{path}:{number}: {row['pin']} is out of order from the west end")
        if row['edge'] in FILES and row['edge'] != side:
            faults.append(f"{path}:{number}: {row['pin']} is on the {row['edge']} edge")
        last_x = x
        row['file'], row['x'], row['width'] = side, x, width
        rows[row['pin']] = row
    return rows


def check(args):
    faults = []
    revisions = []
    for name, def_file, folder in args.revision:
        try:
            design, rules, pins = floorplan(def_file, args.settings, args.lef)
        except (OSError, PinError) as error:
            faults.append(f"{name}: {error}")
            continue

        # every signal pin of the layout, once
        print(f"pin_order: checking {name} in {folder}")
        rows = {}
        for side, file_name in FILES.items():
            for pin, row in read_order(os.path.join(folder, file_name), side, faults).items():
                if pin in rows:
                    faults.append(f"{name}: {pin} is listed with both edges")
                rows[pin] = row
        layout_pins = {pin['pin'] for pin in pins}
        for pin in sorted(layout_pins - set(rows)):
            faults.append(f"{name}: {pin} of {def_file} is not listed")
        for pin in sorted(set(rows) - layout_pins):
            faults.append(f"{name}: {pin} is listed but is no signal pin of {def_file}")

        # long edge and stretch of each interface
        for pin, row in rows.items():
            rule = interface_of(pin, rules)
            if row['edge'] not in FILES:
                faults.append(f"{name}: {pin} at ({row['x_um']}, {row['y_um']}) is on the {row['edge']} edge, "
                              f"not on a long edge")
            elif not rule:
                faults.append(f"{name}: {pin} belongs to no interface")
            elif row['edge'] != rule[1] or not rule[2] <= row['x'] <= rule[3]:
                faults.append(f"{name}: {pin} ({rule[4]}) at x {row['x_um']} um on the {row['edge']} edge, "
                              f"expected {rule[1]} edge {rule[2]:.1f}-{rule[3]:.1f} um")
        print(f"pin_order: {name} lists {len(rows)} pins, "
              + ', '.join(f"{sum(1 for row in rows.values() if row['file'] == side)} {side}" for side in FILES))
        revisions.append((name, rows))

    # a released pin order that every revision keeps
    if args.reference:
        name, folder = args.reference
        print(f"pin_order: reading the reference {name} in {folder}")
        rows = {}
        for side, file_name in FILES.items():
            for pin, row in read_order(os.path.join(folder, file_name), side, faults).items():
                row['file'] = side
                rows[pin] = row
        if not rows:
            faults.append(f"reference {name} lists no pins")
        revisions.insert(0, (name, rows))

    # same order, place, layer and width in every revision
    if len(revisions) > 1:
        first_name, first = revisions[0]
        compared = ('file', 'order', 'edge', 'x_um', 'y_um', 'layer', 'width_um', 'direction', 'bus', 'bit')
        for name, rows in revisions[1:]:
            print(f"pin_order: comparing {name} with {first_name}")
            for pin in sorted(set(first) | set(rows)):
                if pin not in rows or pin not in first:
                    faults.append(f"{pin} is listed in {first_name if pin in first else name} alone")
                    continue
                changed = [f"{field} {first[pin][field]} -> {rows[pin][field]}"
                           for field in compared if first[pin][field] != rows[pin][field]]
                if changed:
                    faults.append(f"{pin} differs from {first_name} to {name}: {', '.join(changed)}")

    for fault in faults:
        print(f"  {fault}")
    if faults or len(revisions) != len(args.revision) + (1 if args.reference else 0):
        print(f"pin_order: FAIL, {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        return 1
    pins = len(revisions[0][1]) if revisions else 0
    print(f"pin_order: PASS, {pins} pins in the same order in {len(revisions)} revisions, "
          f"every pin within its interface's stretch")
    return 0


def main():
    inputs = argparse.ArgumentParser(add_help=False)
    inputs.add_argument('--settings', required=True)
    inputs.add_argument('--lef', nargs='+', required=True)
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    write_command = commands.add_parser('write', parents=[inputs])
    write_command.add_argument('--def', dest='def_file', required=True)
    write_command.add_argument('--out', required=True)
    check_command = commands.add_parser('check', parents=[inputs])
    check_command.add_argument('--revision', nargs=3, action='append', required=True,
                               metavar=('NAME', 'DEF', 'FOLDER'))
    check_command.add_argument('--reference', nargs=2, metavar=('NAME', 'FOLDER'),
                               help='a released pin order that every revision must equal')
    args = parser.parse_args()
    if args.command == 'write':
        try:
            return write(args)
        except (OSError, PinError) as error:
            print(f"pin_order: FAIL, {error}")
            return 1
    return check(args)


if __name__ == '__main__':
    sys.exit(main())
