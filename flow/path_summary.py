#!/usr/bin/env python3
"""Worst path of each endpoint in a timing report, one line each: group, slack, levels, start and end units."""
import argparse
import re

UNITS = [
    ("core A", r"g_core\\?\[0\\?\]\."),
    ("core B", r"g_core\\?\[1\\?\]\."),
    ("core C", r"g_core\\?\[2\\?\]\."),
    ("ingress", r"u_ingress\."),
    ("voter", r"u_voter\."),
    ("tracker", r"u_tracker\."),
    ("mode control", r"u_mode_ctrl\."),
    ("state engine", r"u_state_engine\."),
    ("registers", r"u_csr\."),
    ("APB", r"u_apb\."),
]
OUTPUT_PIN = re.compile(r"^\s.*[\^v] (\S+)/(Y|QN|Q|CON|SN|GCLK|rd_out\[\d+\]) \((\S+)\)")


def unit(name):
    for label, pattern in UNITS:
        if re.match(pattern, name):
            return label
    return "port" if "/" not in name and "$" not in name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    paths = []
    current = None
    for line in open(args.report):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "levels": 0, "buffers": 0}
        elif line.startswith("Endpoint:") and current:
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:") and current:
            current["group"] = line.split(":", 1)[1].strip()
        elif current and OUTPUT_PIN.match(line):
            cell = OUTPUT_PIN.match(line).group(3)
            current["levels"] += 1
            if re.match(r"(BUF|INV|HB)", cell):
                current["buffers"] += 1
        elif current and "slack (" in line:
            current["slack"] = float(line.split()[0])
            paths.append(current)
            current = None

    paths.sort(key=lambda path: path["slack"])
    print(f"{'slack ps':>9} {'levels':>6} {'buffers':>7}  {'group':10} {'start unit':13} {'end unit':13} start -> end")
    for path in paths[: args.count]:
        # The launching flop's clock-to-output counts as no level
        levels = path["levels"] - (0 if unit(path["start"]) == "port" else 1)
        print(f"{path['slack']:9.1f} {levels:6d} {path['buffers']:7d}  {path['group']:10} {unit(path['start']):13} "
              f"{unit(path['end']):13} {path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
