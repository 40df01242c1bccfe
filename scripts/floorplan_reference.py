#!/usr/bin/env python3
"""Floorplan reference

Writes the part of a routed DEF that the chip sees: the die, the macros'
places and orientations, and every pin with its shape. check_floorplan.py
--same-as reads the result like any DEF.
"""
import argparse
import re
import shlex
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--macro-prefix', default='RM_')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    print(f"floorplan_reference: reading {args.def_file}")
    text = open(args.def_file).read()

    # keep the header up to the die
    header = re.search(r'^(VERSION .*?^DIEAREA [^;]*;)', text, re.S | re.M)
    components = re.search(r'^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS', text, re.S | re.M)
    pins = re.search(r'^PINS \d+ ;\n.*?^END PINS\n', text, re.S | re.M)
    if not (header and components and pins):
        print("floorplan_reference: FAIL, no header, COMPONENTS or PINS section")
        return 1

    # keep the macros of the components
    macros = [statement.strip() for statement in components.group(1).split(';')
              if re.match(r'\s*-\s+\S+\s+' + re.escape(args.macro_prefix), statement)]
    if not macros:
        print(f"floorplan_reference: FAIL, no component of a {args.macro_prefix}* master")
        return 1

    command = shlex.join(['python3', 'scripts/floorplan_reference.py'] + sys.argv[1:])
    with open(args.out, 'w') as out:
        out.write(f"# Generated from {args.def_file} by: {command}\n")
        out.write(header.group(1) + '\n\n')
        out.write(f"COMPONENTS {len(macros)} ;\n")
        for statement in macros:
            out.write(f"    {statement} ;\n")
        out.write("END COMPONENTS\n")
        out.write(pins.group(0))
        out.write("END DESIGN\n")
    pin_count = len(re.findall(r'^\s*-\s+\S+\s+\+\s+NET', pins.group(0), re.M))
    print(f"floorplan_reference: wrote {args.out}, {len(macros)} macros and {pin_count} pins")
    return 0


if __name__ == '__main__':
    sys.exit(main())
