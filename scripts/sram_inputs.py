#!/usr/bin/env python3
"""Per SRAM: clock lead, hold buffers on its inputs, and the worst slacks at its inputs and read paths."""
import argparse
import collections
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", re.M | re.S)
PORT = re.compile(r"\.(\w+)\((\{.*?\}|[^()]*?)\)", re.S)
GROUPS = ("addr_in", "wd_in", "we_in", "ce_in")


def hold_buffers(netlist, pattern):
    """Hold buffers in the chain of buffers ahead of every SRAM input bit, by SRAM and input group."""
    hold = re.compile(pattern)
    driver = {}
    srams = []
    for master, name, body in INSTANCE.findall(open(netlist).read()):
        name = name.lstrip("\\")
        if master.startswith("fakeram"):
            srams.append((name, body))
            continue
        ports = dict(PORT.findall(body))
        if master.startswith("BUF") and set(ports) == {"A", "Y"}:
            driver[ports["Y"].strip()] = (name, ports["A"].strip())
    if not srams:
        sys.exit(f"{netlist}: no SRAM instances")
    counts = collections.defaultdict(collections.Counter)
    for name, body in srams:
        for pin, connection in PORT.findall(body):
            if pin not in GROUPS:
                continue
            for net in re.findall(r"[\\\w\[\]$.]+", connection):
                chain = 0
                for _ in range(50):
                    if net not in driver:
                        break
                    buffer, net = driver[net]
                    chain += 1 if hold.match(buffer) else 0
                counts[(name, pin)][chain] += 1
    return counts


def leads(report):
    result = {}
    for line in open(report):
        fields = line.split()
        if fields and fields[0].endswith("/clk") and fields[-1] in ("ok", "FAIL"):
            result[fields[0][:-len("/clk")].replace("\\", "")] = float(fields[-3])
    if not result:
        sys.exit(f"{report}: no SRAM clock pins")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--latency", required=True, help="report of clock_latency.py")
    parser.add_argument("--slacks", nargs=2, required=True, metavar=("FF", "SS"), help="tables of sram_slacks.tcl")
    parser.add_argument("--hold-pattern", default=r"^hold\d+$")
    args = parser.parse_args()

    counts = hold_buffers(args.netlist, args.hold_pattern)
    lead = leads(args.latency)
    slack = {}
    for path in args.slacks:
        for row in csv.DictReader(open(path), delimiter="\t"):
            if not row["slack_ps"]:
                sys.exit(f"{path}: no slack for {row['sram']} {row['check']} {row['group']}")
            slack[(row["sram"].replace("\\", ""), row["corner"], row["check"], row["group"])] = float(row["slack_ps"])

    print("lead at SS (ps); most hold buffers in series on one input bit, and bits with any; "
          "worst hold at FF and setup at SS over the inputs, and the read paths' setup at SS (ps)")
    print(f"{'SRAM':48} {'lead':>5} {'most':>5} {'bits':>5} {'hold FF':>8} {'setup SS':>9} {'read SS':>8}")
    for sram in sorted(lead):
        chains = collections.Counter()
        for group in GROUPS:
            chains.update(counts.get((sram, group), {}))
        if not chains:
            sys.exit(f"{sram}: no inputs found in the netlist")
        hold_ff = min(slack[(sram, "FF", "hold", group)] for group in GROUPS)
        setup_ss = min(slack[(sram, "SS", "setup", group)] for group in GROUPS)
        read_ss = slack[(sram, "SS", "setup", "read")]
        with_any = sum(n for chain, n in chains.items() if chain)
        print(f"{sram:48} {lead[sram]:5.1f} {max(chains):5d} {with_any:5d} {hold_ff:8.1f} {setup_ss:9.1f} {read_ss:8.1f}")


if __name__ == "__main__":
    main()
