#!/usr/bin/env python3
"""Floorplan and scan targets on a placed design."""
import argparse
import glob
import json
import os
import re
import sys

ALLOWED_ORIENTS = {"N": "R0", "FN": "MY"}
SIGNAL_TOP_LAYER = 7
CHAIN_COUNT = 32
CHAIN_SPREAD = 0.05
SNAP = 0.3

# Pin sides per interface
PIN_SIDES = [
    ("lnk_rx_", "left", "north half"),
    ("lnk_tx_", "left", "south half"),
    ("nic_tx_", "bottom", "west half"),
    ("nic_rx_", "bottom", "east half"),
    ("ahb_", "top", "west of notch"),
    ("scan_", "top", "west of notch"),
    ("shift_clk", "top", "west of notch"),
    ("clk", "top", "west of notch"),
    ("hclk", "top", "west of notch"),
    ("rst_n", "top", "west of notch"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        print(("PASS " if ok else "FAIL ") + message)
        if not ok:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if found:
                value = found.group(2)
                if value.startswith("{"):
                    settings[found.group(1)] = value.strip("{}").split()
                else:
                    settings[found.group(1)] = value
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "obstructions": [],
              "special": [], "wires": set()}
    section = None
    units = 1000.0
    entry = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                site_width = float(words[11]) / units if len(words) > 11 else 0.0
                count = int(words[7]) if len(words) > 7 else 1
                x, y = float(words[3]) / units, float(words[4]) / units
                design["rows"].append((words[1], x, y, x + count * site_width))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
                entry = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if entry:
                    parse_entry(design, section, entry, units)
                    entry = ""
                section = None
            elif section:
                if words[0] == "-" and entry:
                    parse_entry(design, section, entry, units)
                    entry = ""
                entry += " " + line.strip()
                if section in ("COMPONENTS", "BLOCKAGES") and entry.rstrip().endswith(";"):
                    parse_entry(design, section, entry, units)
                    entry = ""
    return design


def parse_entry(design, section, entry, units):
    words = entry.split()
    if not words:
        return
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        location = None
        orient = None
        if placed:
            location = (float(placed.group(2)) / units, float(placed.group(3)) / units)
            orient = placed.group(4)
        design["components"][name.replace("\\", "")] = (master, location, orient)
    elif section == "PINS":
        name = words[1].replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "location": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "BLOCKAGES":
        boxes = [tuple(float(n) / units for n in box)
                 for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        if layer:
            design["obstructions"].extend((layer.group(1), box) for box in boxes)
        elif re.search(r"-\s+PLACEMENT", entry):
            partial = re.search(r"\+\s+PARTIAL\s+(\S+)", entry)
            soft = re.search(r"\+\s+SOFT", entry)
            if not partial and not soft:
                design["blockages"].extend(boxes)
    elif section == "SPECIALNETS":
        for found in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+"
                                 r"\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry):
            layer, width = found.group(1), int(found.group(2)) / units
            x1, y1, x2, y2 = found.group(3, 4, 5, 6)
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (float(n) / units for n in (x1, y1, x2, y2))
            half = width / 2
            design["special"].append((layer, (min(x1, x2) - half, min(y1, y2) - half,
                                              max(x1, x2) + half, max(y1, y2) + half)))
    elif section == "NETS":
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry):
            design["wires"].add(layer)


FILL = re.compile(r"^(FILLER|DECAP)\w*")


def cell_area(report, design, sizes):
    area = 0.0
    missing = set()
    for master, _, _ in design["components"].values():
        # Fill is not part of the design's area
        if FILL.match(master):
            continue
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
        else:
            missing.add(master)
    report.check(not missing, f"every master has a LEF size ({len(missing)} missing: {sorted(missing)[:3]})")
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    return int(found.group(1)) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="the block's layout settings (Tcl)")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage, whose cells are the netlist's "
                        "as synthesized; utilization is judged there, as at RTL freeze")
    parser.add_argument("--chains", help="scan chain description (JSON)")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef_dir)
    print(f"Reading {args.def_file}")
    design = read_def(args.def_file)

    # Outline and notch
    die = design.get("die")
    if die is None:
        sys.exit("FAIL no DIEAREA in the DEF")
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    notch_x, notch_y = float(settings["notch_x"]), float(settings["notch_y"])
    notch = (notch_x, notch_y, die[2], die[3])
    inner = (notch_x + SNAP, notch_y + SNAP, die[2], die[3])
    report.check(abs(die[2] - float(settings["die_width"])) < 0.01 and abs(die[3] - float(settings["die_height"])) < 0.01,
                 f"die {die[2]:.2f} x {die[3]:.2f} um as set")

    # Utilization over the L-shaped core
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - notch_x) * (core[3] - notch_y)
    placed_area = cell_area(report, design, sizes)
    print(f"Placed cells and macros take {placed_area:.0f} um2, {100 * placed_area / core_area:.1f}% of the L")
    if args.floorplan_def:
        print(f"Reading {args.floorplan_def}")
        frozen_area = cell_area(report, read_def(args.floorplan_def), sizes)
    else:
        frozen_area = placed_area
    utilization = 100.0 * frozen_area / core_area
    target = float(settings["utilization_target"])
    tolerance = float(settings["utilization_tolerance"])
    report.check(abs(utilization - target) <= tolerance,
                 f"utilization {utilization:.1f}% over the L ({frozen_area:.0f} of {core_area:.0f} um2), "
                 f"target {target:g} +- {tolerance:g}")

    # Notch keep-outs
    report.check(any(covers(box, inner) for box in design["blockages"]), "hard placement blockage over the notch")
    routing_layers = sorted({layer for layer, _ in design["obstructions"]} | {f"M{n}" for n in range(1, 10)},
                            key=lambda name: (len(name), name))
    for layer in routing_layers:
        if layer_number(layer) is None:
            continue
        report.check(any(name == layer and covers(box, inner) for name, box in design["obstructions"]),
                     f"routing obstruction on {layer} over the notch")
    rows_in_notch = [row for row in design["rows"] if overlaps((row[1], row[2], row[3], row[2] + 0.27), inner)]
    report.check(not rows_in_notch, f"no rows in the notch ({len(rows_in_notch)} found)")
    cells_in_notch = []
    for name, (master, location, orient) in design["components"].items():
        if location and master in sizes:
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            if overlaps((location[0], location[1], location[0] + width, location[1] + height), inner):
                cells_in_notch.append(name)
    report.check(not cells_in_notch, f"no cells in the notch ({len(cells_in_notch)} found)")
    supply_in_notch = [shape for shape in design["special"] if overlaps(shape[1], inner)]
    report.check(not supply_in_notch, f"no supply wires in the notch ({len(supply_in_notch)} found)")

    # Pin sides per interface
    half_x, half_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    stretches = {
        "north half": lambda x, y: y >= half_y - SNAP,
        "south half": lambda x, y: y <= half_y + SNAP,
        "west half": lambda x, y: x <= half_x + SNAP,
        "east half": lambda x, y: x >= half_x - SNAP,
        "west of notch": lambda x, y: x < notch_x,
    }
    edges = {
        "left": lambda x, y: abs(x - die[0]) < 1.0,
        "right": lambda x, y: abs(x - die[2]) < 1.0,
        "bottom": lambda x, y: abs(y - die[1]) < 1.0,
        "top": lambda x, y: abs(y - die[3]) < 1.0,
    }
    wrong = {}
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            unplaced.append(name)
            continue
        x, y = pin["location"]
        rule = next((rule for rule in PIN_SIDES if name.startswith(rule[0])), None)
        if rule is None:
            wrong.setdefault("no interface", []).append(name)
        elif not edges[rule[1]](x, y) or not stretches[rule[2]](x, y):
            wrong.setdefault(rule[0], []).append(name)
        if overlaps((x - 0.01, y - 0.01, x + 0.01, y + 0.01), (notch_x, notch_y, die[2] + 1, die[3] + 1)):
            wrong.setdefault("notch", []).append(name)
        if layer_number(pin["layer"]) is None or layer_number(pin["layer"]) > SIGNAL_TOP_LAYER:
            wrong.setdefault("layer", []).append(name)
    report.check(not unplaced, f"every signal pin placed ({len(unplaced)} unplaced)")
    for rule in PIN_SIDES:
        count = sum(1 for name in design["pins"] if name.startswith(rule[0]))
        bad = wrong.get(rule[0], [])
        report.check(count > 0 and not bad, f"{count} pins {rule[0]}* on the {rule[1]} edge, {rule[2]}"
                     + (f" ({len(bad)} elsewhere, such as {bad[0]})" if bad else ""))
    for reason in ("no interface", "notch", "layer"):
        bad = wrong.get(reason, [])
        report.check(not bad, f"pins by {reason}: {len(bad)} wrong" + (f", such as {bad[0]}" if bad else ""))

    # Macro orientation and regions
    regions = {
        "u_store_h2n": ("H2N bank north of the elbow", (core[0], notch_y, notch_x, core[3])),
        "u_store_n2h": ("N2H bank east of the elbow", (notch_x, core[1], core[2], notch_y)),
        "": ("elbow", (core[0], core[1], notch_x, notch_y)),
    }
    macros = [(name, master, location, orient) for name, (master, location, orient) in design["components"].items()
              if master.startswith("fakeram")]
    report.check(len(macros) == 14, f"{len(macros)} macros, 14 planned")
    for name, master, location, orient in sorted(macros):
        report.check(orient in ALLOWED_ORIENTS, f"{name} stands {ALLOWED_ORIENTS.get(orient, orient)}")
        unit = next(prefix for prefix in regions if name.startswith(prefix))
        label, box = regions[unit]
        if location is None:
            report.check(False, f"{name} is placed")
            continue
        width, height = sizes[master]
        footprint = (location[0], location[1], location[0] + width, location[1] + height)
        report.check(covers(box, footprint), f"{name} inside the {label}")

    # Routing layers for signals
    top = layer_number(settings["signal_layers"][-1])
    clock_top = layer_number(settings["clock_layers"][-1])
    report.check(top is not None and top <= SIGNAL_TOP_LAYER and clock_top is not None and clock_top <= SIGNAL_TOP_LAYER,
                 f"signal layers {'-'.join(settings['signal_layers'])}, clock layers {'-'.join(settings['clock_layers'])}")
    high = sorted(layer for layer in design["wires"] if layer_number(layer) > SIGNAL_TOP_LAYER)
    report.check(not high, f"signal wires only up to M{SIGNAL_TOP_LAYER} ({', '.join(high) or 'none'} above)")

    # Scan chains
    if args.chains:
        if not os.path.exists(args.chains):
            report.check(False, f"scan chain description {args.chains} exists")
        else:
            check_chains(report, args.chains, design)

    print(f"{report.failures} failed" if report.failures else "All floorplan checks passed")
    return 1 if report.failures else 0


def check_chains(report, path, design):
    with open(path) as handle:
        chains = json.load(handle)["chains"]
    lengths = [len(chain["flops"]) for chain in chains]
    report.check(len(chains) == CHAIN_COUNT, f"{len(chains)} scan chains, {CHAIN_COUNT} planned")
    if lengths:
        report.check(max(lengths) <= (1 + CHAIN_SPREAD) * min(lengths),
                     f"chain lengths {min(lengths)} to {max(lengths)}, within {CHAIN_SPREAD:.0%}")
    stitched = {}
    for chain in chains:
        for flop in chain["flops"]:
            stitched[flop["name"]] = stitched.get(flop["name"], 0) + 1
    unknown = [name for name in stitched if name not in design["components"]]
    twice = [name for name, count in stitched.items() if count > 1]
    flops = [name for name, (master, _, _) in design["components"].items() if master.startswith(("SDF", "DFF"))]
    loose = [name for name in flops if name not in stitched]
    report.check(not unknown, f"every chain cell is in the layout ({len(unknown)} not)")
    report.check(not twice, f"no cell on two chains ({len(twice)} are)")
    report.check(not loose, f"every one of {len(flops)} flops is on a chain ({len(loose)} not"
                 + (f", such as {loose[0]})" if loose else ")"))


if __name__ == "__main__":
    sys.exit(main())
