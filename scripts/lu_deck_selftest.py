#!/usr/bin/env python3
"""Run the own latch-up deck on its test layouts and require the expected markers.

    python3 scripts/lu_deck_selftest.py --out DIR [--deck DRC]

The deck (signoff/lu_abutted_ties.drc) must give two LU.c and two LU.c1
markers on tests/lu_deck's bad layout, none on its good one, and three of
each with one macro_clearance marker on its macro layout, in tiles and flat. A missing report, a missing rule category or a failed KLayout run is a
failure. Exit 0 only when every run gave what it must.
"""
import argparse
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK = Path("signoff/lu_abutted_ties.drc")
LAYOUTS = Path("tests/lu_deck/layouts.rb")
RULES = ("LU.c", "LU.c1", "macro_clearance")
EXPECTED = {"lu_bad": {"LU.c": 2, "LU.c1": 2, "macro_clearance": 0},
            "lu_good": {"LU.c": 0, "LU.c1": 0, "macro_clearance": 0},
            "lu_macro": {"LU.c": 3, "LU.c1": 3, "macro_clearance": 1}}


def markers(report):
    """{rule: marker count} from a KLayout report database, or an error text."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        return f"no readable report: {error}"
    rules = {entry.findtext("name") for entry in root.iterfind(".//categories/category")}
    if set(RULES) - rules:
        return f"the report has no category {sorted(set(RULES) - rules)}"
    counts = dict.fromkeys(RULES, 0)
    for item in root.iterfind("items/item"):
        rule = (item.findtext("category") or "").strip("'\"")
        if rule not in counts:
            return f"a marker of an unknown rule {rule!r}"
        counts[rule] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--deck", default=DECK, type=Path, help="the deck to test (default: %(default)s)")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out.resolve()
    made = subprocess.run(["klayout", "-b", "-r", str(LAYOUTS), "-rd", f"out={out}"],
                          capture_output=True, text=True)
    if made.returncode != 0:
        print(f"FAIL the test layouts were not written:\n{made.stdout}{made.stderr}")
        return 1
    failures = 0
    for name, wanted in EXPECTED.items():
        for mode, switches in (("tiled", []), ("flat", ["-rd", "lu_flat=1"])):
            report, log = out / f"{name}.{mode}.lyrdb", out / f"{name}.{mode}.log"
            report.unlink(missing_ok=True)
            run = subprocess.run(["klayout", "-b", "-r", str(args.deck), "-rd", f"input={out / (name + '.gds')}",
                                  "-rd", f"report={report}", "-rd", "top_cell=lu_test", *switches],
                                 capture_output=True, text=True)
            log.write_text(run.stdout + run.stderr)
            found = markers(report) if run.returncode == 0 else f"KLayout exit {run.returncode}, see {log}"
            ok = found == wanted
            failures += not ok
            print(f"{'ok  ' if ok else 'FAIL'} {name} {mode}: {found}, wanted {wanted}")
    print("selftest: the own latch-up deck gave the expected markers" if not failures
          else f"selftest: {failures} runs of the own latch-up deck went wrong")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
