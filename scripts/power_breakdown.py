#!/usr/bin/env python3
"""Standard-cell power of the final layout by group, clock branch, threshold voltage class and unit, per run."""
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_share import read_netlist  # noqa: E402

VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
BITS = re.compile(r"\\?\[\d+\\?\]")
CELL_GROUPS = ("register", "clock_gate", "root_gate", "trunk", "clock_buffer", "combinational")


def read_instances(path):
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no instances")
    for row in rows:
        for key in ("internal_w", "switching_w", "leakage_w"):
            row[key] = float(row[key])
        row["dynamic_w"] = row["internal_w"] + row["switching_w"]
        row["total_w"] = row["dynamic_w"] + row["leakage_w"]
        match = VT.search(row["master"])
        row["vt"] = VT_NAMES[match.group(1)] if match else ("SRAM" if row["group"] == "macro" else "other")
    return rows


def unit_of_name(name):
    head = name.split(".")[0]
    if "." not in name or head.startswith("g_root_gate"):
        return None
    return head


def units(netlist):
    """Unit of every cell: its own name's, or else that of the first named cell that it drives, by breadth."""
    cells = read_netlist(netlist)
    loads = collections.defaultdict(list)
    outputs = {}
    for master, name, pins in cells:
        outputs[name] = [net for pin, net in pins if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK")]
        for pin, net in pins:
            if pin not in ("Y", "QN", "Q", "CON", "SN", "GCLK"):
                loads[net].append(name)
    result = {name: unit_of_name(name) for _, name, _ in cells}
    for name in [name for name, unit in result.items() if unit is None]:
        seen = {name}
        frontier = [name]
        for _ in range(12):
            following = []
            for cell in frontier:
                for net in outputs.get(cell, []):
                    following.extend(load for load in loads[net] if load not in seen)
            named = [result[cell] for cell in following if unit_of_name(cell)]
            if named:
                result[name] = collections.Counter(named).most_common(1)[0][0]
                break
            seen.update(following)
            frontier = following
            if not frontier:
                break
    return result


def mw(value):
    return f"{value * 1e3:8.3f}"


def table(title, header, rows):
    print(title)
    print()
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = "  ".join("=" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(line)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="NAME=TSV",
                        help="instances of power_breakdown.tcl for one bench run")
    parser.add_argument("--netlist", required=True, help="final netlist, to give unnamed cells a unit")
    parser.add_argument("--idle", default="idle", help="run whose toggling instances are listed")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    runs = {}
    for item in args.run:
        name, path = item.split("=", 1)
        runs[name] = read_instances(path)
    if args.idle not in runs:
        sys.exit(f"no run named {args.idle}")
    unit = units(args.netlist)
    missing = [row["instance"] for row in next(iter(runs.values()))
               if row["group"] not in ("physical", "macro") and row["instance"] not in unit]
    if missing:
        sys.exit(f"{len(missing)} instances are not in the netlist, such as {missing[0]}")

    print("Standard-cell power at TT (mW), internal, switching and leakage, for each run")
    print()
    rows = []
    for group in CELL_GROUPS + ("macro",):
        row = [group]
        for name, instances in runs.items():
            members = [item for item in instances if item["group"] == group]
            row += [len(members) if name == args.idle else "",
                    *(mw(sum(item[key] for item in members)).strip() for key in ("internal_w", "switching_w", "leakage_w", "total_w"))]
        rows.append(row)
    for name, instances in runs.items():
        cells = [item for item in instances if item["group"] in CELL_GROUPS]
        print(f"{name}: standard cells {mw(sum(item['total_w'] for item in cells)).strip()} mW, "
              f"of which leakage {mw(sum(item['leakage_w'] for item in cells)).strip()} mW")
    print()
    header = ["group"]
    for name in runs:
        header += [f"{name} cells" if name == args.idle else "", f"{name} int", "switch", "leak", "total"]
    rows = [[cell for cell, title in zip(row, header) if title != ""] for row in rows]
    table("By group", [title for title in header if title != ""], rows)

    branches = sorted({item["branch"] for item in runs[args.idle] if item["branch"] != "none"})
    rows = []
    for branch in branches:
        row = [branch]
        for group in ("register", "clock_gate", "clock_buffer", "trunk", "root_gate"):
            members = [item for item in runs[args.idle] if item["branch"] == branch and item["group"] == group]
            row.append(len(members))
        for name, instances in runs.items():
            members = [item for item in instances if item["branch"] == branch]
            row.append(mw(sum(item["total_w"] for item in members)).strip())
        rows.append(row)
    table("By clock branch: cells on it, and their power (mW); combinational cells belong to no branch",
          ["branch", "registers", "clock gates", "tree buffers", "trunk", "root gates"] + [f"{name}" for name in runs],
          rows)

    rows = []
    for vt in ("RVT", "LVT", "SLVT"):
        members = [item for item in runs[args.idle] if item["vt"] == vt and item["group"] in CELL_GROUPS]
        row = [vt, len(members), f"{sum(item['leakage_w'] for item in members) * 1e6:.2f}"]
        for name, instances in runs.items():
            row.append(mw(sum(item["total_w"] for item in instances
                              if item["vt"] == vt and item["group"] in CELL_GROUPS)).strip())
        rows.append(row)
    table("By threshold voltage class: leakage (uW) and total power (mW)",
          ["class", "cells", "leakage uW"] + list(runs), rows)

    rows = []
    names = sorted({unit.get(item["instance"]) or "unassigned" for item in runs[args.idle] if item["group"] in CELL_GROUPS})
    for name in names:
        members = [item for item in runs[args.idle] if item["group"] in CELL_GROUPS
                   and (unit.get(item["instance"]) or "unassigned") == name]
        row = [name, len(members), f"{sum(item['leakage_w'] for item in members) * 1e6:.2f}"]
        for run, instances in runs.items():
            row.append(mw(sum(item["total_w"] for item in instances if item["group"] in CELL_GROUPS
                              and (unit.get(item["instance"]) or "unassigned") == name)).strip())
        rows.append(row)
    table("By unit (clock gates, tree buffers and unnamed cells take the unit of the first named cell they drive): "
          "leakage (uW) and total power (mW)", ["unit", "cells", "leakage uW"] + list(runs), rows)

    idle = runs[args.idle]
    toggling = [item for item in idle if item["group"] in CELL_GROUPS and item["dynamic_w"] > 1e-9]
    groups = collections.defaultdict(lambda: [0, 0.0])
    for item in toggling:
        key = (item["group"], item["branch"], unit.get(item["instance"]) or "unassigned")
        groups[key][0] += 1
        groups[key][1] += item["dynamic_w"]
    rows = [[*key, count, mw(power).strip()] for key, (count, power) in
            sorted(groups.items(), key=lambda entry: -entry[1][1])[:args.top]]
    print(f"{args.idle}: {len(toggling)} instances with dynamic power above 1 nW, "
          f"{mw(sum(item['dynamic_w'] for item in toggling)).strip()} mW of "
          f"{mw(sum(item['dynamic_w'] for item in idle if item['group'] in CELL_GROUPS)).strip()} mW dynamic")
    print()
    table(f"{args.idle}: dynamic power of the toggling instances by group, branch and unit (mW)",
          ["group", "branch", "unit", "instances", "mW"], rows)

    registers = collections.defaultdict(lambda: [0, 0.0])
    for item in toggling:
        if item["group"] in ("register", "clock_gate"):
            key = BITS.sub("[]", item["instance"]).split("$")[0] if item["group"] == "register" else \
                f"clock gate of {unit.get(item['instance']) or 'unassigned'}"
            registers[key][0] += 1
            registers[key][1] += item["dynamic_w"]
    rows = [[key, count, f"{power * 1e6:.1f}"] for key, (count, power) in
            sorted(registers.items(), key=lambda entry: -entry[1][1])[:args.top]]
    table(f"{args.idle}: registers (by name, bits merged) and clock gates with the most dynamic power (uW)",
          ["register or gate", "instances", "uW"], rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
