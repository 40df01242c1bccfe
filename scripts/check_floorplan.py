#!/usr/bin/env python3
"""Azores-MV floorplan check on a placed DEF."""

import argparse
import re
import sys


def read_settings(path):
    """Plain `set name value` lines of the flow's settings, numbers as floats."""
    settings = {}
    for line in open(path):
        found = re.match(r'\s*set\s+(\w+)\s+(.+?)\s*$', line)
        if not found or found.group(2).count('{') != found.group(2).count('}'):
            continue
        words = found.group(2).strip('{}').split()
        try:
            value = [float(word) for word in words]
        except ValueError:
            value = words
        settings[found.group(1)] = value if len(value) > 1 else value[0]
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r'MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    text = open(path).read()
    design = {'components': {}, 'pins': {}, 'wire_layers': set(), 'special_layers': set()}
    design['units'] = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    scale = design['units']
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    design['die'] = [float(v) / scale for v in die.groups()]

    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
    for statement in section.split(';'):
        found = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)',
                          statement, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design['components'][unescape(name)] = {
                'master': master, 'status': status, 'x': float(x) / scale, 'y': float(y) / scale, 'orient': orient}
        elif re.search(r'-\s+\S+\s+\S+', statement):
            name = re.search(r'-\s+(\S+)', statement).group(1)
            design['components'][unescape(name)] = {'master': None, 'status': 'UNPLACED'}

    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.S | re.M).group(1)
    for statement in re.split(r';\s*\n', section):
        found = re.search(r'-\s+(\S+)\s+\+\s+NET', statement)
        if not found:
            continue
        pin = {'use': 'SIGNAL', 'layers': set(), 'x': None, 'y': None}
        use = re.search(r'\+\s+USE\s+(\w+)', statement)
        if use:
            pin['use'] = use.group(1)
        pin['layers'] = set(re.findall(r'\+\s+LAYER\s+(\S+)', statement))
        place = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
        shape = re.search(r'\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
        if place and shape:
            x, y = float(place.group(1)), float(place.group(2))
            llx, lly, urx, ury = (float(v) for v in shape.groups())
            pin['x'], pin['y'] = x / scale, y / scale
            pin['low'], pin['high'] = (y + lly) / scale, (y + ury) / scale
            pin['shape'] = tuple(v / scale for v in (x + llx, y + lly, x + urx, y + ury))
        design['pins'][unescape(found.group(1))] = pin

    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if nets:
        design['wire_layers'] = set(re.findall(r'(?:ROUTED|NEW)\s+(\S+)', nets.group(1)))
    special = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.S | re.M)
    if special:
        design['special_layers'] = set(re.findall(r'(?:ROUTED|NEW)\s+(\S+)', special.group(1)))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail, faults=()):
        print(f"check_floorplan: {'pass' if passed else 'FAIL'} {name}: {detail}")
        for fault in list(faults)[:10]:
            print(f"  {fault}")
        if not passed:
            self.failures += 1


def box(component, sizes):
    width, height = sizes[component['master']]
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return component['x'], component['y'], component['x'] + width, component['y'] + height


def pin_rules(banks, sizes, settings, die):
    """Each interface as (port pattern, edge, west end, east end, name), in um from the tile banks."""
    banks = list(banks)
    west_columns = sorted({round(c['x'], 2) for c in banks})
    middle = len(west_columns) // 2
    gap_west = west_columns[middle - 1] + sizes[settings['tile_master']][0] if west_columns else 0
    gap_east = west_columns[middle] if west_columns else 0
    bank_east = max(box(c, sizes)[2] for c in banks) if banks else 0
    east_zone = bank_east + settings['macro_halo_x']
    span = settings['input_link_span']
    return [
        (r'in_.*', 'north', span[0], span[1], 'input link'),
        (r'clk_core|rst_core_n', 'north', gap_west, gap_east, 'core clock and reset'),
        (r'scan_.*', 'north', east_zone, die[2], 'test ports'),
        (r'out_.*', 'south', east_zone, die[2], 'output link'),
        (r'reg_.*|clk_reg|rst_reg_n', 'south', east_zone, die[2], 'register port'),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--scan', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--same-as', dest='base_def',
                        help='a layout whose outline, macros and pins this one must keep')
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}")
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    check = Checker()
    tolerance = 0.01

    # outline
    core_llx, core_lly = settings['core_margin_x'], settings['core_margin_y']
    core_urx, core_ury = core_llx + settings['core_width'], core_lly + settings['core_height']
    die = design['die']
    expected_die = [0, 0, core_urx + core_llx, core_ury + core_lly]
    check.report('outline', all(abs(a - b) < tolerance for a, b in zip(die, expected_die)),
                 f"die {die[2]:.2f} x {die[3]:.2f} um, settings give {expected_die[2]:.2f} x {expected_die[3]:.2f} um")

    components = design['components']
    unplaced = [name for name, c in components.items() if c['status'] == 'UNPLACED']
    unknown = sorted({c['master'] for c in components.values() if c['master'] and c['master'] not in sizes})
    check.report('placed', not unplaced and not unknown,
                 f"{len(components)} instances, {len(unplaced)} unplaced, {len(unknown)} masters without a LEF",
                 unplaced + unknown)
    if unplaced or unknown:
        print(f"check_floorplan: FAILED, {check.failures} checks")
        return 1

    # utilization: cells and macros over the core
    macros = {name: c for name, c in components.items() if c['master'].startswith('RM_')}
    cells = {name: c for name, c in components.items() if not c['master'].startswith('RM_')}
    macro_area = sum(sizes[c['master']][0] * sizes[c['master']][1] for c in macros.values())
    cell_area = sum(sizes[c['master']][0] * sizes[c['master']][1] for c in cells.values()
                    if not c['master'].startswith(('sg13g2_fill', 'sg13g2_decap')))
    core_area = settings['core_width'] * settings['core_height']
    utilization = 100.0 * (macro_area + cell_area) / core_area
    target, margin = settings['target_utilization'], settings['utilization_margin']
    check.report('utilization', abs(utilization - target) <= margin,
                 f"{utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, "
                 f"core {core_area / 1e6:.3f} mm2), target {target:.0f} +- {margin:.0f}%")

    # macros: tile bank b at column b mod 6 and row b div 6, accumulator SRAMs mirrored along the south edge
    tile_master, acc_master = settings['tile_master'], settings['acc_master']
    columns = int(settings['bank_columns'])
    banks, accs, faults = {}, {}, []
    for name, c in macros.items():
        bank = re.fullmatch(r'g_bank\[(\d+)\]\.u_bank_slice\.u_tile_sram\.u_macro', name)
        acc = re.fullmatch(r'u_vaccum\.g_acc\[(\d+)\]\.u_acc_sram\.u_macro', name)
        if bank and c['master'] == tile_master:
            banks[int(bank.group(1))] = c
        elif acc and c['master'] == acc_master:
            accs[int(acc.group(1))] = c
        else:
            faults.append(f"{name} ({c['master']}) is no tile bank or accumulator SRAM")
    if sorted(banks) != list(range(12)) or sorted(accs) != list(range(3)):
        faults.append(f"found banks {sorted(banks)} and accumulator SRAMs {sorted(accs)}")
    for name, c in macros.items():
        if c['status'] not in ('FIXED', 'FIRM', 'COVER'):
            faults.append(f"{name} is {c['status']}, not fixed")
    for bank, c in sorted(banks.items()):
        llx, lly, urx, ury = box(c, sizes)
        if bank // columns == 0:
            if c['orient'] != 'N' or abs(ury - core_ury) > tolerance:
                faults.append(f"bank {bank} must be R0 (N) flush with the north core edge, is {c['orient']} at y {lly:.2f}-{ury:.2f}")
        else:
            if c['orient'] != 'FS' or abs(lly - core_lly) > tolerance:
                faults.append(f"bank {bank} must be MX (FS) flush with the south core edge, is {c['orient']} at y {lly:.2f}-{ury:.2f}")
    for bank in range(12):
        column = bank % columns
        if bank in banks and bank + columns < 12 and bank < columns and bank + columns in banks:
            if abs(banks[bank]['x'] - banks[bank + columns]['x']) > tolerance:
                faults.append(f"banks {bank} and {bank + columns} do not share column {column}")
        if bank in banks and column > 0 and bank - 1 in banks:
            gap = banks[bank]['x'] - box(banks[bank - 1], sizes)[2]
            if abs(gap - settings['bank_gap']) > 1.0:
                faults.append(f"gap west of bank {bank} is {gap:.2f} um, not {settings['bank_gap']:.0f}")
    bank_west = min(box(c, sizes)[0] for c in banks.values()) if banks else 0
    bank_east = max(box(c, sizes)[2] for c in banks.values()) if banks else 0
    for index, c in sorted(accs.items()):
        llx, lly, urx, ury = box(c, sizes)
        if c['orient'] != 'FS' or abs(lly - core_lly) > tolerance or urx > bank_west:
            faults.append(f"accumulator SRAM {index} must be MX (FS) on the south edge west of the banks, "
                          f"is {c['orient']} at ({llx:.2f}, {lly:.2f})")
        if index > 0 and index - 1 in accs and c['x'] <= accs[index - 1]['x']:
            faults.append(f"accumulator SRAM {index} is not east of SRAM {index - 1}")
    check.report('macros', not faults, f"{len(banks)} tile banks, {len(accs)} accumulator SRAMs, "
                 f"bank zone {bank_west:.1f}-{bank_east:.1f} um", faults)

    # keep-outs: no cell within the halo of a macro
    halo_x, halo_y = settings['macro_halo_x'], settings['macro_halo_y']
    keepouts = []
    for name, c in macros.items():
        llx, lly, urx, ury = box(c, sizes)
        keepouts.append((name, llx - halo_x, lly - halo_y, urx + halo_x, ury + halo_y))
    faults = []
    for name, c in cells.items():
        llx, lly, urx, ury = box(c, sizes)
        for macro, kllx, klly, kurx, kury in keepouts:
            if llx < kurx - tolerance and kllx + tolerance < urx and lly < kury - tolerance and klly + tolerance < ury:
                faults.append(f"{name} at ({llx:.2f}, {lly:.2f}) is within the keep-out of {macro}")
    check.report('keepouts', not faults, f"{len(faults)} cells within {halo_x:.0f} x {halo_y:.0f} um of a macro", faults)

    # pins by interface, long edges only
    rules = pin_rules(banks.values(), sizes, settings, die)
    signal_layers = {'Metal2', 'Metal3', 'Metal4', 'Metal5'}
    faults = []
    counts = dict.fromkeys([rule[4] for rule in rules], 0)
    for name, pin in sorted(design['pins'].items()):
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        if pin['x'] is None:
            faults.append(f"{name} is not placed")
            continue
        if abs(pin['high'] - die[3]) < tolerance:
            edge = 'north'
        elif abs(pin['low'] - die[1]) < tolerance:
            edge = 'south'
        else:
            edge = 'west or east'
        if not pin['layers'] <= signal_layers:
            faults.append(f"{name} is on {sorted(pin['layers'])}, outside Metal2 to Metal5")
        for pattern, side, low, high, interface in rules:
            if re.fullmatch(pattern, re.sub(r'\[\d+\]$', '', name)):
                counts[interface] += 1
                if edge != side or not low <= pin['x'] <= high:
                    faults.append(f"{name} ({interface}) at ({pin['x']:.2f}, {pin['y']:.2f}) on the {edge} edge, "
                                  f"expected {side} edge {low:.1f}-{high:.1f} um")
                break
        else:
            faults.append(f"{name} belongs to no interface")
    check.report('pins', not faults, ', '.join(f"{n} {interface}" for interface, n in counts.items()), faults)

    # layers: signals on Metal1 to Metal5, supply pins on TopMetal1, TopMetal2 left to the chip
    faults = []
    if settings['signal_layers'] != 'Metal1-Metal5':
        faults.append(f"signal layers are set to {settings['signal_layers']}")
    high_wires = design['wire_layers'] - {'Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5'}
    if high_wires:
        faults.append(f"signal wiring on {sorted(high_wires)}")
    for name, pin in design['pins'].items():
        if pin['use'] in ('POWER', 'GROUND') and pin['layers'] != {'TopMetal1'}:
            faults.append(f"supply pin {name} is on {sorted(pin['layers'])}, not TopMetal1")
    if 'TopMetal2' in design['special_layers']:
        faults.append("the grid uses TopMetal2")
    supply_pins = [name for name, pin in design['pins'].items() if pin['use'] in ('POWER', 'GROUND')]
    if sorted(supply_pins) != ['VDD', 'VSS']:
        faults.append(f"supply pins are {sorted(supply_pins)}, not VDD and VSS")
    check.report('layers', not faults, f"signal wiring on {sorted(design['wire_layers']) or 'no layer yet'}, "
                 f"grid on {sorted(design['special_layers'])}", faults)

    # scan: chain count, balance and clocks against the placed flops
    chains, faults = {}, []
    try:
        for line in open(args.scan):
            words = line.split()
            if words and words[0] == 'chain':
                chains[int(words[1])] = {'clocks': words[2].split(','), 'length': int(words[3]),
                                         'last': unescape(words[5])}
    except OSError as error:
        faults.append(f"no scan report: {error}")
    core_count, reg_chain = int(settings['scan_chains_core']), int(settings['scan_chain_reg'])
    if sorted(chains) != list(range(core_count + 1)):
        faults.append(f"chains {sorted(chains)}, expected 0 to {core_count}")
    core_lengths = [chains[i]['length'] for i in range(core_count) if i in chains]
    for index, chain in sorted(chains.items()):
        clock = 'clk_reg' if index == reg_chain else 'clk_core'
        if chain['clocks'] != [clock]:
            faults.append(f"chain {index} is clocked by {chain['clocks']}, expected {clock} alone")
    first_stages = settings['sync_first_stages']
    first_stages = first_stages if isinstance(first_stages, list) else [first_stages]
    for index, chain in sorted(chains.items()):
        leaf = re.sub(r'[$\[].*$', '', chain['last'].rsplit('.', 1)[-1])
        if leaf in first_stages:
            faults.append(f"chain {index} ends on the synchronizer stage {chain['last']}")
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        faults.append(f"clk_core chains range from {min(core_lengths)} to {max(core_lengths)} flops")
    scan_flops = sum(1 for c in cells.values() if c['master'].startswith('sg13g2_sdf'))
    plain_flops = [name for name, c in cells.items() if c['master'].startswith('sg13g2_df')]
    stitched = sum(chain['length'] for chain in chains.values())
    if stitched != scan_flops:
        faults.append(f"chains hold {stitched} flops, the design has {scan_flops} scan flops")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    check.report('scan', not faults, f"{len(chains)} chains, clk_core lengths "
                 f"{min(core_lengths, default=0)}-{max(core_lengths, default=0)}, "
                 f"clk_reg {chains.get(reg_chain, {}).get('length', 0)}, {scan_flops} scan flops", faults)

    # frozen floorplan: outline, macros and pins as in the layout that the ECO started from
    if args.base_def:
        print(f"check_floorplan: reading {args.base_def}")
        base = read_def(args.base_def)
        faults = []
        if base['die'] != design['die']:
            faults.append(f"die {design['die']} differs from {base['die']}")
        base_macros = {name: c for name, c in base['components'].items()
                       if c['master'] and c['master'].startswith('RM_')}
        for name in sorted(set(base_macros) | set(macros)):
            if name not in macros or name not in base_macros:
                faults.append(f"macro {name} is only in {'the base' if name in base_macros else 'this layout'}")
                continue
            fields = ('master', 'x', 'y', 'orient', 'status')
            if any(macros[name][field] != base_macros[name][field] for field in fields):
                was = ' '.join(str(base_macros[name][field]) for field in fields)
                now = ' '.join(str(macros[name][field]) for field in fields)
                faults.append(f"macro {name} is {now}, was {was}")
        for name in sorted(set(base['pins']) | set(design['pins'])):
            if name not in design['pins'] or name not in base['pins']:
                faults.append(f"pin {name} is only in {'the base' if name in base['pins'] else 'this layout'}")
                continue
            fields = ('use', 'layers', 'shape')
            if any(design['pins'][name].get(field) != base['pins'][name].get(field) for field in fields):
                now = ' '.join(str(design['pins'][name].get(field)) for field in fields)
                was = ' '.join(str(base['pins'][name].get(field)) for field in fields)
                faults.append(f"pin {name} is {now}, was {was}")
        check.report('frozen', not faults, f"{len(base_macros)} macros and {len(base['pins'])} pins against "
                     f"{args.base_def}", faults)

    if check.failures:
        print(f"check_floorplan: FAILED, {check.failures} checks")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == '__main__':
    sys.exit(main())
