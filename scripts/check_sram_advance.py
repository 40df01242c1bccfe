#!/usr/bin/env python3
"""Azores-MV SRAM clock advance check."""

import argparse
import csv
import sys

# Advance of each SRAM clock pin over the mean flop arrival, in ns
SLOW_RANGE = (0.9, 1.0)
FAST_LEAST = 0.4
SRAM_COUNT = 15


def main():
    parser = argparse.ArgumentParser(description="Hold every SRAM's clock advance to the plan's window.")
    parser.add_argument("report", help="advance table written by the clock-tree and routing stages")
    parser.add_argument("--slack", type=float, default=0.0,
                        help="rounding allowed at the slow window's edges, in ns")
    args = parser.parse_args()

    # Read the table
    try:
        with open(args.report, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        print(f"sram advance: cannot read {args.report}: {error}")
        return 2
    needed = {"sram", "advance_slow_ns", "advance_fast_ns"}
    if not rows or not needed <= set(rows[0]):
        print(f"sram advance: {args.report} lacks the columns {sorted(needed)}")
        return 2

    # Check each SRAM
    failed = 0
    for row in rows:
        try:
            slow = float(row["advance_slow_ns"])
            fast = float(row["advance_fast_ns"])
        except ValueError:
            print(f"sram advance: unparsed line for {row['sram']}")
            return 2
        low, high = SLOW_RANGE
        good = (low - args.slack <= slow <= high + args.slack) and fast >= FAST_LEAST
        failed += not good
        verdict = "pass" if good else "FAIL"
        print(f"sram advance: {verdict} {row['sram']}: {slow:.3f} ns slow, {fast:.3f} ns fast")
    if len(rows) != SRAM_COUNT:
        print(f"sram advance: FAIL {len(rows)} SRAMs in the table, {SRAM_COUNT} in the design")
        failed += 1

    print(f"sram advance: {len(rows) - failed} passed, {failed} failed "
          f"(window {SLOW_RANGE[0]} to {SLOW_RANGE[1]} ns slow with {args.slack} ns rounding, "
          f"at least {FAST_LEAST} ns fast)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
