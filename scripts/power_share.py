#!/usr/bin/env python3
"""Idle standard-cell power of the final layout as a share of full load, from gate-level runs of the bench."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_flush import lvt_models  # noqa: E402

WINDOW = """`timescale 1ns / 1ps
module power_window;
  longint stop_ps;

  initial begin
    $timeformat(-12, 0, "", 0);
    if ($value$plusargs("power_stop_ps=%d", stop_ps)) begin
      #(stop_ps / 1000.0);
      $display("POWER WINDOW END %0t", $realtime);
      $finish;
    end
  end

  always @(tmr_hub_tb.latency_window) begin
    $display("POWER WINDOW %s %0t", tmr_hub_tb.latency_window ? "open" : "close", $realtime);
  end
endmodule
"""

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s{}]+)\s*\)")
DURATIONS = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")

# Stated SRAM power at full load, mW a macro
SRAM_MW = {"fakeram7_64x256": 4.0, "fakeram7_128x64": 2.0, "fakeram7_256x32": 2.0}

# Idle window: the bench prints whole ns, so the window starts ten cycles in and ends a ns early
IDLE_MARGIN_NS = (10, 1)


class CannotRun(Exception):
    pass


def run(command, log, env=None):
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    text = open(log).read()
    return result.returncode, text, time.time() - start


def canonical(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return re.sub(r"([^\w])", r"\\\1", name)


def read_netlist(path):
    cells = []
    for master, name, body in INSTANCE.findall(open(path).read()):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells.append((master, canonical(name), [(pin, canonical(net)) for pin, net in PIN.findall(body)]))
    return cells


def read_activity(path):
    """Nets at the hub's own level, and the lines of each scope below it (the SRAM models' ports) as written."""
    header = []
    nets = {}
    nested = {}
    scope = []
    for line in open(path):
        line = line.strip()
        names = [name for name in scope if name is not None]
        if len(names) >= 3:
            nested[names[2]].append(line)
        if line.startswith("(INSTANCE "):
            scope.append(line.split(None, 1)[1])
            if len(names) == 2:
                nested[scope[-1]] = []
        elif line.startswith("(") and not line.endswith(")"):
            if scope:
                scope.append(None)
            else:
                header.append(line)
        elif line == ")":
            if scope:
                scope.pop()
        elif not scope:
            header.append(line)
        elif len(names) == 2:
            match = DURATIONS.match(line)
            if match:
                nets[match.group(1).replace("\\", "")] = tuple(int(value) for value in match.groups()[1:])
    return header, nets, nested


def expand_activity(raw, netlist_cells, out, bench_top):
    """Each net's durations given to every cell pin on it, since the router takes a SAIF net only at a port."""
    header, nets, nested = read_activity(raw)
    if not nets:
        raise CannotRun(f"no net of the hub in {raw}")
    nested_names = {name.replace("\\", "") for name in nested}
    pins = 0
    missing = set()
    with open(out, "w") as handle:
        handle.write("\n".join(header) + "\n")
        handle.write(f"(INSTANCE {bench_top}\n(INSTANCE dut\n(NET\n")
        for name, (t0, t1, tx, tc) in nets.items():
            handle.write(f"({escaped(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n")
        handle.write(")\n")
        for name, lines in nested.items():
            handle.write(f"(INSTANCE {name}\n" + "\n".join(lines) + "\n")
        for master, name, connections in netlist_cells:
            if name in nested_names:
                continue
            rows = []
            for pin, net in connections:
                if net not in nets:
                    missing.add(net)
                    continue
                t0, t1, tx, tc = nets[net]
                rows.append(f"({pin} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))")
            pins += len(rows)
            if rows:
                handle.write(f"(INSTANCE {escaped(name)}\n(NET\n" + "\n".join(rows) + "\n)\n)\n")
        handle.write(")\n)\n)\n")
    return nets, nested, pins, missing


def unknown_share(nets):
    unknown = sum(1 for t0, t1, tx, tc in nets.values() if tx)
    return unknown, len(nets)


def sram_activity(nested, nets, cells):
    """Share of cycles in which each SRAM's clock pin runs. The macro's library charges every clock edge, with
    or without an access, so this scaling is kept on the high side."""
    masters = {name: master for master, name, _ in cells}
    clock_toggles = nets["clk"][3]
    shares = {}
    for name, lines in nested.items():
        clock = [DURATIONS.match(line) for line in lines if line.startswith("(clk ")]
        if not clock or not clock[0]:
            raise CannotRun(f"SRAM {name} has no clock activity")
        shares[name] = (masters.get(name.replace("\\", ""), ""), int(clock[0].group(5)) / max(clock_toggles, 1))
    return shares


def parse_report(text):
    groups = {}
    for line in text.splitlines():
        match = GROUP.match(line)
        if match:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if "Total" not in groups or "Macro" not in groups or not annotated or not unannotated:
        raise CannotRun("the power report lacks the group table or the annotation counts")
    cells_w = groups["Total"][3] - groups["Macro"][3] - groups.get("Pad", [0, 0, 0, 0])[3]
    return {"cells_mw": cells_w * 1e3, "groups": groups, "annotated": int(annotated.group(1)),
            "unannotated": int(unannotated.group(1))}


def simulate(args, work, test, files):
    template = args.simulator.format(files=files, bench=args.bench_top, window="power_window")
    plusargs = [f"+test={test}", f"+period_ns={args.period_ns}"]
    code, text, seconds = run(shlex.split(template) + plusargs, os.path.join(work, f"{test}.full.log"))
    if code or "BENCH PASS" not in text:
        raise CannotRun(f"the {test} run did not pass on the netlist (exit {code}), see {work}/{test}.full.log")
    if test == "idle":
        start = re.search(r"^FIGURE idle_start_ns (\d+)", text, re.M)
        end = re.search(r"^FIGURE idle_end_ns (\d+)", text, re.M)
        if not start or not end:
            raise CannotRun("the idle run printed no idle window")
        marker = start.group(0)
        begin = (int(start.group(1)) + IDLE_MARGIN_NS[0]) * 1000
        finish = (int(end.group(1)) - IDLE_MARGIN_NS[1]) * 1000
    else:
        opened = re.search(r"^POWER WINDOW open (\d+)", text, re.M)
        closed = re.search(r"^POWER WINDOW close (\d+)", text, re.M)
        if not opened or not closed:
            raise CannotRun("the workload run opened no measurement window")
        marker = opened.group(0)
        begin, finish = int(opened.group(1)), int(closed.group(1))
    print(f"{test}: bench passed on the netlist in {seconds:.0f} s, window {begin / 1000:.3f} to {finish / 1000:.3f} ns")

    # Second run, stopped at the window's end, with the activity written from its start
    raw = os.path.join(work, f"{test}.nets.saif")
    if os.path.exists(raw):
        os.remove(raw)
    activity = args.simulator_activity.format(activity=raw, scope=f"{args.bench_top}.dut", begin_ps=begin)
    command = shlex.split(template) + shlex.split(activity) + plusargs + [f"+power_stop_ps={finish}"]
    code, text, seconds = run(command, os.path.join(work, f"{test}.window.log"))
    if code or "POWER WINDOW END" not in text or marker not in text or re.search(r"^ERROR", text, re.M):
        raise CannotRun(f"the windowed {test} run went astray (exit {code}), see {work}/{test}.window.log")
    if not os.path.exists(raw):
        raise CannotRun(f"the windowed {test} run wrote no activity")
    duration = re.search(r"\(DURATION (\d+)\)", open(raw).read(2000))
    if not duration or abs(int(duration.group(1)) - (finish - begin)) > 2:
        raise CannotRun(f"the {test} activity does not span the window {begin} to {finish} ps")
    print(f"{test}: activity over {int(duration.group(1)) / 1000:.3f} ns written in {seconds:.0f} s")
    return raw


def measure(args, work, test, raw, cells):
    saif = os.path.join(work, f"{test}.pins.saif")
    nets, nested, pins, missing = expand_activity(raw, cells, saif, args.bench_top)
    if missing:
        raise CannotRun(f"{len(missing)} nets of the netlist have no activity, e.g. {sorted(missing)[:3]}")
    env = dict(os.environ, LAYOUT=args.layout, SPEF=args.spef, ACTIVITY=saif, SCOPE=f"{args.bench_top}/dut",
               SDC_COMMON=args.sdc[0], SDC_FUNC=args.sdc[1])
    log = os.path.join(work, f"{test}.router.log")
    code, text, seconds = run(shlex.split(args.router) + [args.tcl], log, env)
    if code:
        raise CannotRun(f"the power report of {test} failed (exit {code}), see {log}")
    start = text.find("Annotated")
    report = text[start:] if start >= 0 else text
    with open(os.path.join(work, f"{test}.rpt"), "w") as handle:
        handle.write(report)
    print(f"{test}: {pins} cell pins given activity, power reported in {seconds:.0f} s")
    return report, nets, nested


def judge(args, reports, extras):
    results = {test: parse_report(text) for test, text in reports.items()}
    failed = []
    print()
    print(f"{'run':10s} {'cells mW':>9s} {'seq':>7s} {'comb':>7s} {'clock':>7s} {'annotated':>10s} {'unknown nets':>13s}")
    for test, result in results.items():
        groups = result["groups"]
        share = result["annotated"] / max(result["annotated"] + result["unannotated"], 1)
        unknown = extras.get(test, {}).get("unknown")
        unknown_text = f"{unknown[0]}/{unknown[1]}" if unknown else "n/a"
        print(f"{test:10s} {result['cells_mw']:9.2f} {groups['Sequential'][3] * 1e3:7.2f} "
              f"{groups['Combinational'][3] * 1e3:7.2f} {groups['Clock'][3] * 1e3:7.2f} {share:9.2%} {unknown_text:>13s}")
        if share < args.min_annotated:
            failed.append(f"annotation {test}: {share:.2%} of pins have activity, {args.min_annotated:.0%} needed")
        if unknown and unknown[0] > args.max_unknown * unknown[1]:
            failed.append(f"unknown {test}: {unknown[0]} of {unknown[1]} nets unknown in the window")

    ratio = results["idle"]["cells_mw"] / max(results["workload"]["cells_mw"], 1e-9)
    print(f"\nidle standard-cell power {results['idle']['cells_mw']:.2f} mW, full load "
          f"{results['workload']['cells_mw']:.2f} mW, share {ratio:.1%} (limit {args.limit:.0%})")
    if ratio > args.limit:
        failed.append(f"idle share: {ratio:.1%} of full load, above {args.limit:.0%}")
    if args.max_idle_mw is not None and results["idle"]["cells_mw"] > args.max_idle_mw:
        failed.append(f"idle power: {results['idle']['cells_mw']:.2f} mW, above {args.max_idle_mw:.2f} mW")
    if args.max_full_mw is not None and results["workload"]["cells_mw"] > args.max_full_mw:
        failed.append(f"full-load power: {results['workload']['cells_mw']:.2f} mW, above {args.max_full_mw:.2f} mW")

    # Totals with the SRAMs, estimates only
    if all("srams" in extras.get(test, {}) for test in results):
        print("\nestimated totals with the SRAMs (mW; stated figures of 4 mW a 64x256 macro and 2 mW a smaller one):")
        stated = sum(SRAM_MW.get(master, 0.0) for master, _ in extras["workload"]["srams"].values())
        for test, result in results.items():
            scaled = sum(SRAM_MW.get(master, 0.0) * share for master, share in extras[test]["srams"].values())
            print(f"  {test:10s} cells {result['cells_mw']:7.2f} + SRAMs at the stated figures {stated:6.2f} = "
                  f"{result['cells_mw'] + stated:7.2f} (estimate); with the SRAMs scaled by clocked cycles "
                  f"{scaled:6.2f} = {result['cells_mw'] + scaled:7.2f} (estimate)")

    print()
    for reason in failed:
        print(f"FAIL {reason}")
    if failed:
        return 1
    bounds = "".join(f", {name} within {bound:.2f} mW" for name, bound in
                     (("idle", args.max_idle_mw), ("full load", args.max_full_mw)) if bound is not None)
    print(f"PASS idle standard-cell power {ratio:.1%} of full load{bounds}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--models", nargs="+", default=[], help="cell and SRAM models")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--layout")
    parser.add_argument("--spef")
    parser.add_argument("--sdc", nargs=2, metavar=("COMMON", "MODE"))
    parser.add_argument("--tcl", default="scripts/power_report.tcl")
    parser.add_argument("--simulator", help="simulation command, fields {files} {bench} {window}")
    parser.add_argument("--simulator-activity", help="activity options, fields {activity} {scope} {begin_ps}")
    parser.add_argument("--router", help="router command prefix")
    parser.add_argument("--period-ns", default="0.889")
    parser.add_argument("--limit", type=float, default=0.15, help="idle share of full-load standard-cell power")
    parser.add_argument("--max-idle-mw", type=float, help="idle standard-cell power at TT")
    parser.add_argument("--max-full-mw", type=float, help="full-load standard-cell power at TT")
    parser.add_argument("--min-annotated", type=float, default=0.99, help="share of pins with activity of their own")
    parser.add_argument("--max-unknown", type=float, default=0.01, help="share of nets unknown in the window")
    parser.add_argument("--reports", nargs=2, metavar=("WORKLOAD", "IDLE"), help="judge two saved power reports")
    parser.add_argument("--work")
    args = parser.parse_args()

    if args.reports:
        try:
            return judge(args, {"workload": open(args.reports[0]).read(), "idle": open(args.reports[1]).read()}, {})
        except (CannotRun, OSError, KeyError) as error:
            print(f"FAIL cannot judge: {error}")
            return 2

    needed = ("netlist", "layout", "spef", "sdc", "simulator", "simulator_activity", "router", "work")
    if not args.models or any(getattr(args, name) is None for name in needed):
        parser.error("a measurement needs --netlist --models --layout --spef --sdc --simulator "
                     "--simulator-activity --router --work")
    try:
        os.makedirs(args.work, exist_ok=True)
        design = json.load(open(args.design))
        args.bench_top = design["bench"]["top"]
        window = os.path.join(args.work, "power_window.sv")
        with open(window, "w") as handle:
            handle.write(WINDOW)
        cells_models = [path for path in args.models if "_ASAP7_75t" in open(path).read(4000) or "stdcell" in path]
        sources = list(args.models) + [lvt_models(cells_models, args.work)]
        sources += [path for path in design["files"] if path.endswith("_pkg.sv")]
        sources += [args.netlist] + design["bench"]["files"] + [window]
        files = os.path.join(args.work, "sources.f")
        with open(files, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")

        cells = read_netlist(args.netlist)
        reports = {}
        extras = {}
        for test in ("workload", "idle"):
            raw = simulate(args, args.work, test, files)
            reports[test], nets, nested = measure(args, args.work, test, raw, cells)
            extras[test] = {"unknown": unknown_share(nets), "srams": sram_activity(nested, nets, cells)}
        return judge(args, reports, extras)
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot measure: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
