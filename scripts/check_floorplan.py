#!/usr/bin/env python3
"""Holds a placed DEF of tmr_hub and the flow's settings to the floorplan and scan targets."""
import argparse
import collections
import os
import re
import sys
import tomllib

# DEF orientations and the names used in the floorplan
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
ALLOWED_ORIENTATIONS = {"R0", "MX", "MY", "R180"}

# SRAM pins sit on the master's west edge and its clock pin at the top, so a turn moves them
PIN_EDGE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}
CLOCK_EDGE = {"R0": "north", "MY": "north", "MX": "south", "R180": "south"}

UNIT_PATTERNS = {
    "core A": r"^g_core\\?\[0\\?\]\.",
    "core B": r"^g_core\\?\[1\\?\]\.",
    "core C": r"^g_core\\?\[2\\?\]\.",
    "state engine": r"^u_state_engine\.",
    "mismatch log": r"^u_csr\.",
}

PIN_SIDES = [
    ("a_", "west"),
    ("b_", "north"),
    ("c_", "east"),
    ("m_", "south"),
    ("sys_", "south"),
    ("apb_", "south"),
    ("scan_", "south"),
    ("test_mode", "south"),
    ("clk", "south"),
    ("pclk", "south"),
    ("rst_n", "south"),
    ("presetn", "south"),
]

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.failures = []

    def check(self, rule, passed, message):
        if passed:
            print(f"pass {rule}: {message}")
        else:
            print(f"FAIL {rule}: {message}")
            self.failures.append(rule)


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\+?=\s*(.*?)\s*$", line)
        if match:
            value = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), os.environ.get(m.group(1), "")), match.group(2))
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "special_layers": set(), "net_layers": set(), "nets": {}}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("#") or not stripped:
            continue
        words = stripped.split()
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design.setdefault("rows", []).append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][name] = (master, status, int(x), int(y), ORIENTATIONS.get(orient, orient))
            else:
                name, master = text.split()[1:3]
                design["components"][name] = (master, "UNPLACED", 0, 0, "R0")
        elif section == "PINS":
            name = text.split()[1]
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            layer = re.search(r"\+ LAYER (\S+)", text)
            special = "+ SPECIAL" in text
            if not special:
                design["pins"][name] = (int(placed.group(1)), int(placed.group(2)), layer.group(1)) if placed else None
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", text))
        elif section == "NETS":
            name = text.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
            design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d)", text))
    return design


def box(component, sizes, dbu):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    limits = tomllib.load(open(args.limits, "rb"))
    platform = settings["PLATFORM_DIR"]
    lef_files = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lef_files += [f"{platform}/lef/{macro}.lef" for macro in settings["MACROS"].split()]
    sizes = read_lef_sizes(lef_files)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    report = Report()

    # Outline and utilization
    die = design["die"]
    margin = round(float(settings["CORE_MARGIN"]) * dbu)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    aspect = max(core_width, core_height) / min(core_width, core_height)
    report.check("outline", aspect <= 1.2, f"core {core_width:.1f} x {core_height:.1f} um, aspect {aspect:.3f} (at most 1.2)")

    masters = collections.Counter()
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    unknown = set()
    for name, component in design["components"].items():
        master = component[0]
        masters[master] += 1
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += width * height
            macros[name] = component
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
    report.check("cells", not unknown, f"all masters known to the LEFs (unknown: {sorted(unknown)[:5]})")
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["CORE_UTILIZATION"])
    ceiling = 100.0 * float(settings["PLACE_DENSITY"])
    report.check("utilization_setting", target == 53.0, f"CORE_UTILIZATION is {target:g}% (the specification's 53%)")
    report.check("utilization", target <= utilization <= ceiling,
                 f"cells and SRAMs fill {utilization:.1f}% of the core (from {target:g}% up to the placement density {ceiling:g}%)")

    # SRAMs: count, orientation, units and edges
    expected = dict(item.split(":") for item in settings["MACRO_COUNTS"].split())
    found = collections.Counter(component[0] for component in macros.values())
    report.check("macro_count", all(found[master] == int(count) for master, count in expected.items()),
                 f"SRAMs {dict(found)} (expected {expected})")
    unplaced = [name for name, component in macros.items() if component[1] not in ("FIXED", "FIRM", "PLACED")]
    report.check("macro_placed", not unplaced, f"{len(unplaced)} SRAMs without a place")
    turned = [f"{name} {component[4]}" for name, component in macros.items() if component[4] not in ALLOWED_ORIENTATIONS]
    report.check("macro_orientation", not turned, f"orientations in R0, MX, MY, R180 (wrong: {turned[:4]})")

    units = collections.defaultdict(list)
    for name in macros:
        unit = next((label for label, pattern in UNIT_PATTERNS.items() if re.match(pattern, name)), None)
        units[unit].append(name)
    report.check("macro_units", not units.get(None), f"every SRAM belongs to a unit (others: {units.get(None, [])[:4]})")

    boxes = {name: box(component, sizes, dbu) for name, component in macros.items() if component[4] in ALLOWED_ORIENTATIONS}
    tolerance = round(1.0 * dbu)
    edges = {
        "core A": ("west", lambda b: b[0] - core[0] <= tolerance),
        "core C": ("east", lambda b: core[2] - b[2] <= tolerance),
        "core B": ("north", lambda b: core[3] - b[3] <= tolerance),
    }
    for unit, (edge, touches) in edges.items():
        members = [boxes[name] for name in units.get(unit, []) if name in boxes]
        report.check(f"macro_edge_{unit.split()[1]}", members and any(touches(b) for b in members),
                     f"{unit}'s SRAMs against the {edge} edge")
    clocks_north = [name for name in units.get("core B", []) if CLOCK_EDGE.get(macros[name][4]) != "south"]
    report.check("macro_clock_pins_B", not clocks_north, f"core B's SRAM clock pins face south (wrong: {clocks_north[:3]})")
    middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    far = [name for name in units.get("state engine", []) if name in boxes and
           max(abs((boxes[name][0] + boxes[name][2]) / 2 - middle[0]), abs((boxes[name][1] + boxes[name][3]) / 2 - middle[1]))
           > 0.2 * core_width * dbu]
    report.check("macro_centre", not far, f"state engine's SRAMs within a fifth of the core from its centre (far: {far[:2]})")
    corner = [name for name in units.get("mismatch log", []) if name in boxes and
              (boxes[name][0] - core[0] > 0.25 * core_width * dbu or boxes[name][1] - core[1] > 0.25 * core_height * dbu)]
    report.check("macro_corner", not corner, f"log SRAMs in the south-west corner (far: {corner})")

    # Keep-outs: SRAMs clear of each other and of cells by the halo, and a free channel before each pin edge
    halo_x, halo_y = (round(float(value) * dbu) for value in settings["MACRO_PLACE_HALO"].split())
    channel = round(float(settings["MACRO_CHANNEL"]) * dbu)
    names = sorted(boxes)
    clashes = [f"{first} {second}" for i, first in enumerate(names) for second in names[i + 1:] if overlap(boxes[first], boxes[second])]
    report.check("macro_overlap", not clashes, f"no SRAMs overlap ({clashes[:2]})")
    outside = [name for name in names if boxes[name][0] < core[0] or boxes[name][1] < core[1] or boxes[name][2] > core[2] or boxes[name][3] > core[3]]
    report.check("macro_inside", not outside, f"every SRAM lies in the core ({outside[:3]})")
    blocked = []
    for name in names:
        b = boxes[name]
        side = PIN_EDGE[macros[name][4]]
        front = (b[2], b[1], b[2] + channel, b[3]) if side == "east" else (b[0] - channel, b[1], b[0], b[3])
        if front[0] < core[0] or front[2] > core[2]:
            blocked.append(f"{name} (pins face the core edge)")
        blocked += [f"{name} ({other})" for other in names if other != name and overlap(front, boxes[other])]
    report.check("macro_channel", not blocked, f"a channel of {channel / dbu:g} um before each pin edge ({blocked[:3]})")
    intruders = 0
    for name, component in design["components"].items():
        master = component[0]
        if master.startswith("fakeram") or master not in sizes or component[1] == "UNPLACED":
            continue
        cell = box(component, sizes, dbu)
        for b in boxes.values():
            if overlap(cell, (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)):
                intruders += 1
                break
    report.check("macro_halo", intruders == 0, f"{intruders} cells inside a {halo_x / dbu:g} x {halo_y / dbu:g} um halo")

    # Pins: side by prefix, and no more per edge than the pin layer's tracks allow
    side_of_pin = {}
    unplaced_pins = []
    for name, place in design["pins"].items():
        if place is None:
            unplaced_pins.append(name)
            continue
        x, y, _ = place
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side_of_pin[name] = min(gaps, key=gaps.get)
    report.check("pins_placed", not unplaced_pins, f"{len(unplaced_pins)} ports without a place")
    wrong = []
    counts = collections.Counter(side_of_pin.values())
    for name, side in side_of_pin.items():
        expected_side = next((want for prefix, want in PIN_SIDES if name == prefix or name.startswith(prefix)), None)
        if expected_side != side:
            wrong.append(f"{name} on {side}")
    report.check("pin_sides", not wrong, f"pins by prefix on their edges {dict(counts)} (wrong: {wrong[:4]})")
    pitch = {"west": 0.048, "east": 0.048, "south": 0.048, "north": 0.048}
    full = []
    for side, count in counts.items():
        length = (core_height if side in ("west", "east") else core_width)
        capacity = int(length / pitch[side] / 2)
        if count > capacity:
            full.append(f"{side} {count} > {capacity}")
    report.check("pin_capacity", not full, f"pins per edge within every second track of the pin layer ({full})")

    # Scan: no plain flop left, and each SI on its chain or, before stitching, on the flop's own output
    plain = [name for name, component in design["components"].items() if re.match(r"DFF", component[0])]
    scan = {name for name, component in design["components"].items() if re.match(r"SDF", component[0])}
    report.check("scan_flops", scan and not plain, f"{len(scan)} scan flops, {len(plain)} plain flops")
    si_net = {}
    qn_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in scan and pin == "SI":
                si_net[instance] = net
            elif instance in scan and pin == "QN":
                qn_net[instance] = net
    chains = int(settings["SCAN_CHAINS"])
    port_nets = {net for net, connections in design["nets"].items() if any(instance == "PIN" for instance, _ in connections)}
    if chains == 0:
        loose = [name for name in scan if si_net.get(name) is None or si_net[name] in port_nets]
        report.check("scan_chains", not loose, f"chains not stitched yet: every SI tied inside the block ({len(loose)} open or on a port)")
    else:
        # A chain starts at its scan_in port, through the port's input buffer if it has one
        output_net = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if pin == "Y":
                    output_net[instance] = net

        def reaches_scan_input(net, depth=0):
            for instance, pin in design["nets"].get(net, []):
                if pin == "SI" and instance in scan:
                    return True
                master = design["components"].get(instance, ("",))[0]
                if pin == "A" and depth < 16 and re.match(r"BUF", master) and instance in output_net:
                    if reaches_scan_input(output_net[instance], depth + 1):
                        return True
            return False

        heads = sum(1 for net, connections in design["nets"].items()
                    if any(instance == "PIN" and pin.startswith("scan_in") for instance, pin in connections)
                    and reaches_scan_input(net))
        report.check("scan_chains", heads == chains, f"{heads} chains start at scan_in (expected {chains})")

    # Layers: signals on M1 to M7, supply up to M9
    top = limits["routing"]["top_layer"]
    supply_top = limits["routing"]["top_supply_layer"]
    report.check("signal_layers", settings["MAX_ROUTING_LAYER"] == top and
                 all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top) for layer in design["net_layers"]),
                 f"signals up to {settings['MAX_ROUTING_LAYER']} (limit {top}), wires on {sorted(design['net_layers'])}")
    pin_layers = {place[2] for place in design["pins"].values() if place}
    report.check("pin_layers", all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top) for layer in pin_layers),
                 f"signal pins on {sorted(pin_layers)}")
    supply = design["special_layers"]
    report.check("supply_layers", settings["MAX_SUPPLY_LAYER"] == supply_top and {"M8", "M9"} <= supply and
                 all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(supply_top) for layer in supply),
                 f"supply on {sorted(supply)} (M8 and M9 needed, nothing above {supply_top})")

    print(f"{len(report.failures)} failed: {' '.join(report.failures)}" if report.failures else "floorplan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
