#!/usr/bin/env python3
"""Skew and insertion delay of the clk tree per branch and per SRAM clock pin, held to the specification's limits."""
import argparse
import csv
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", help="table of clock_arrivals.tcl")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corner", default="SS", help="corner of the arrivals, for the report's title")
    parser.add_argument("--max-skew", type=float, default=80.0)
    parser.add_argument("--max-insertion", type=float, default=350.0)
    parser.add_argument("--lead-aim", type=float, default=25.0, help="reported only")
    args = parser.parse_args()

    with open(args.arrivals) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    failures = []
    if not rows:
        failures.append("no clock pins in the table")

    untimed = [row["pin"] for row in rows if row["clock"] == "none"]
    if untimed:
        failures.append(f"{len(untimed)} clock pins have no clock arrival, such as {untimed[0]}")
    timed = [row for row in rows if row["clock"] == args.clock]
    branches = defaultdict(list)
    for row in timed:
        branches[row["branch"]].append(float(row["arrival_ps"]))

    print(f"Clock {args.clock} at {args.corner}, mean of early and late arrival; limits: skew {args.max_skew:.0f} ps, "
          f"insertion {args.max_insertion:.0f} ps, SRAM lead above 0 ps (aim {args.lead_aim:.0f} ps)")
    print()
    print(f"{'branch':28} {'pins':>6} {'earliest':>9} {'latest':>8} {'skew':>6}  verdict")
    everything = [time for times in branches.values() for time in times]
    for branch, times in sorted(branches.items()) + [("whole tree", everything)]:
        if not times:
            continue
        skew = max(times) - min(times)
        verdict = "ok"
        if skew > args.max_skew or max(times) > args.max_insertion:
            verdict = "FAIL"
            failures.append(f"branch {branch}: skew {skew:.1f} ps, insertion {max(times):.1f} ps")
        print(f"{branch:28} {len(times):6d} {min(times):9.1f} {max(times):8.1f} {skew:6.1f}  {verdict}")

    print()
    # The lead only has to be positive: a pin at or behind its writers means a broken or missing tap.
    # Hold and setup at the SRAM pins are sign-off's, and the hold buffers the cell mix check's.
    print(f"{'SRAM clock pin':64} {'branch':22} {'arrival':>8} {'writers':>8} {'lead':>6} {'to aim':>7}  verdict")
    for row in sorted((row for row in timed if row["kind"] == "sram"), key=lambda row: row["pin"]):
        arrival = float(row["arrival_ps"])
        if not row["writers_ps"]:
            failures.append(f"{row['pin']}: no register writes it")
            print(f"{row['pin']:64} {row['branch']:22} {arrival:8.1f} {'--':>8} {'--':>6} {'--':>7}  FAIL")
            continue
        lead = float(row["writers_ps"]) - arrival
        verdict = "ok"
        if arrival > args.max_insertion or lead <= 0.0:
            verdict = "FAIL"
            failures.append(f"{row['pin']}: arrival {arrival:.1f} ps, lead {lead:.1f} ps")
        print(f"{row['pin']:64} {row['branch']:22} {arrival:8.1f} {float(row['writers_ps']):8.1f} {lead:6.1f} "
              f"{lead - args.lead_aim:+7.1f}  {verdict}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("clock latency: FAIL" if failures else "clock latency: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
