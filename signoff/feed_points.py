#!/usr/bin/env python3
# Azores-MV IR-drop feed points

import argparse
import re
import sys

# chip TopMetal2 straps over the block, in um from the die's south edge
STRAP_PITCH = 200.0
FIRST_ROW = {"VDD": 100.0, "VSS": 200.0}
LAYER = "TopMetal1"


def read_straps(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and special):
        sys.exit("feed_points: the DEF has no UNITS, DIEAREA or SPECIALNETS")
    scale = float(units[1])
    die_height = (int(die[4]) - int(die[2])) / scale
    straps = {}
    for net in re.split(r"^\s*- ", special[1], flags=re.M)[1:]:
        name = net.split()[0]
        pattern = rf"{LAYER} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)"
        for x1, y1, x2, y2 in re.findall(pattern, net):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((int(y1) / scale, int(y2) / scale))
            straps.setdefault(name, []).append((int(x1) / scale, low, high))
    return straps, die_height


def feed_points(straps, die_height, net):
    rows = []
    row = FIRST_ROW[net]
    while row < die_height:
        rows.append(row)
        row += STRAP_PITCH
    return [(x, y) for x, low, high in sorted(straps.get(net, [])) for y in rows if low <= y <= high]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("toml_file")
    args = parser.parse_args()

    print(f"feed_points: reading {args.def_file}")
    with open(args.def_file) as handle:
        straps, die_height = read_straps(handle.read())

    # Write one table of sources, VDD then VSS
    lines = [f"# Azores-MV IR-drop feed points, written by signoff/feed_points.py from {args.def_file}", "",
             "[power.sources]"]
    for net in FIRST_ROW:
        points = feed_points(straps, die_height, net)
        if not points:
            sys.exit(f"feed_points: no {LAYER} strap of {net} meets a chip strap")
        print(f"feed_points: {net}: {len(straps[net])} straps, {len(points)} feed points")
        lines.append(f"{net} = [")
        lines += [f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
    with open(args.toml_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"feed_points: wrote {args.toml_file}")


if __name__ == "__main__":
    main()
