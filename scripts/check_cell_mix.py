#!/usr/bin/env python3
"""Hold-buffer share of cell area, SLVT share of cells and utilization of a placed or routed DEF."""
import argparse
import re
import sys

PASSIVE = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body)
            if size:
                sizes[name] = (float(size.group(1)) * float(size.group(2)), bool(block))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    return units, components, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-pattern", default=r"^hold\d+$", help="names of the hold buffers that repair adds")
    parser.add_argument("--max-hold-share", type=float, default=10.0)
    parser.add_argument("--max-slvt-share", type=float, default=25.0)
    parser.add_argument("--max-utilization", type=float, default=70.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, components, rows = read_def(args.def_file)
    unknown = sorted({master for _, master in components if master not in sizes})
    if unknown:
        sys.exit(f"FAIL masters without a LEF size: {', '.join(unknown[:5])}")
    if not rows:
        sys.exit("FAIL no rows in the DEF")

    row_height = 0.270
    left = min(int(row[0]) for row in rows) / units
    bottom = min(int(row[1]) for row in rows) / units
    right = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / units
    top = max(int(row[1]) for row in rows) / units + row_height
    core_area = (right - left) * (top - bottom)

    hold = re.compile(args.hold_pattern)
    cell_area = hold_area = macro_area = tap_area = 0.0
    cells = slvt = hold_count = 0
    for name, master in components:
        area, block = sizes[master]
        if block:
            macro_area += area
        elif master.startswith("TAPCELL"):
            tap_area += area
        elif not PASSIVE.match(master):
            cells += 1
            cell_area += area
            if master.endswith("_SL"):
                slvt += 1
            if hold.match(name):
                hold_count += 1
                hold_area += area
    if not cells:
        sys.exit("FAIL no standard cells in the DEF")

    hold_share = 100.0 * hold_area / cell_area
    slvt_share = 100.0 * slvt / cells
    utilization = 100.0 * (cell_area + tap_area + macro_area) / core_area
    results = [
        ("hold_buffer_share", hold_share <= args.max_hold_share,
         f"{hold_share:.2f}% of cell area ({hold_count} buffers, {hold_area:.0f} of {cell_area:.0f} um2), limit {args.max_hold_share:g}%"),
        ("slvt_share", slvt_share <= args.max_slvt_share,
         f"{slvt_share:.2f}% of cells ({slvt} of {cells}), limit {args.max_slvt_share:g}%"),
        ("utilization", utilization <= args.max_utilization,
         f"{utilization:.1f}% (cells {cell_area:.0f}, taps {tap_area:.0f}, macros {macro_area:.0f} um2 in a core of "
         f"{core_area:.0f} um2), limit {args.max_utilization:g}%"),
    ]
    for key, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {key}: {text}")
    return 0 if all(passed for _, passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
