#!/usr/bin/env python3
"""Cell, flop and macro counts of a flat netlist, with flops by RTL unit."""
import argparse
import collections
import re
import sys

UNITS = [
    ("core group A", r"g_core\[0\]\.u_group\."),
    ("core group B", r"g_core\[1\]\.u_group\."),
    ("core group C", r"g_core\[2\]\.u_group\."),
    ("ingress", r"u_ingress\."),
    ("voter", r"u_voter\."),
    ("tracker", r"u_tracker\."),
    ("mode control", r"u_mode_ctrl\."),
    ("state engine", r"u_state_engine\."),
    ("registers block", r"u_csr\."),
    ("APB slave", r"u_apb\."),
    ("reset synchronizers", r"u_(clk|apb)_reset_sync\."),
]

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
FLOP = re.compile(r"^(DFF|SDF)")
FILLER = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = collections.Counter()
    flops = collections.Counter()
    macros = collections.Counter()
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        if master.startswith("fakeram"):
            macros[master] += 1
            continue
        if FILLER.match(master):
            continue
        cells[master] += 1
        if FLOP.match(master):
            unit = next((label for label, pattern in UNITS if re.match(pattern, name)), "top level")
            flops[unit] += 1

    if not cells:
        sys.exit(f"{args.netlist}: no cells found")

    total = sum(cells.values())
    gates = sum(count for master, count in cells.items() if master.startswith("ICG"))
    slvt = sum(count for master, count in cells.items() if master.endswith("_SL"))
    print(f"cells {total}")
    print(f"flops {sum(flops.values())}")
    print(f"clock gates {gates}")
    print(f"SLVT cells {slvt} ({100.0 * slvt / total:.1f}%)")
    for master, count in sorted(macros.items()):
        print(f"macro {master} {count}")
    print()
    print(f"{'unit':24} {'flops':>7}")
    for label, _ in UNITS + [("top level", None)]:
        print(f"{label:24} {flops[label]:>7}")


if __name__ == "__main__":
    main()
