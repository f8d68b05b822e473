#!/usr/bin/env python3
# IR drop and hold reports of a sign-off run

import argparse
import json
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
IR_LINES = ("Total power", "Supply voltage", "Worstcase voltage", "Average IR drop", "Worstcase IR drop",
            "Percentage drop")
DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
HOLD = re.compile(r"^([-\d.]+) ns \(at least ([-\d.]+)\), (.+)$")

missing = []


def say(text):
    print(f"view reports: {text}", flush=True)


def need(found, what):
    if found is None or found == [] or found == {}:
        missing.append(what)
    return found


def read_json(path):
    if not need(path.is_file() or None, f"{path}"):
        return {}
    with open(path) as stream:
        return json.load(stream)


def check_item(report, check, name):
    items = report.get("checks", {}).get(check, {}).get("items", [])
    for item in items:
        if item.get("name") == name:
            return item
    return need(None, f"item {name} of the {check} check in report.json")


def figure(report, name):
    return need(report.get("figures", {}).get(name), f"figure {name} in report.json")


def ir_log(path):
    """Return the lines of the solver's IR report block, by label."""
    if not need(path.is_file() or None, f"{path}"):
        return {}
    text = path.read_text()
    block = re.search(r"#+ IR report #+\n(.*?)\n#+", text, re.S)
    if not need(block, f"IR report section of {path}"):
        return {}
    values = {}
    for line in block.group(1).splitlines():
        if ":" in line:
            label, value = line.split(":", 1)
            values[label.strip()] = value.strip()
    for label in IR_LINES:
        need(values.get(label), f"line '{label}' in the IR report of {path}")
    return values


def hold_paths(path):
    """Return start, end, group and slack of every path in a hold report, and the worst path's text."""
    if not need(path.is_file() or None, f"{path}"):
        return []
    text = path.read_text()
    chunks = [chunk for chunk in re.split(r"\n(?=Startpoint: )", text) if chunk.startswith("Startpoint: ")]
    paths = []
    for chunk in chunks:
        start = re.search(r"^Startpoint: (\S+)", chunk, re.M)
        end = re.search(r"^Endpoint: (\S+)", chunk, re.M)
        group = re.search(r"^Path Group: (\S+)", chunk, re.M)
        kind = re.search(r"^Path Type: (\S+)", chunk, re.M)
        slack = re.search(r"^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)", chunk, re.M)
        if not (start and end and group and kind and slack):
            missing.append(f"a readable path in {path} (from '{chunk.splitlines()[0]}')")
            continue
        if kind.group(1) != "min":
            missing.append(f"a hold path in {path}: path type {kind.group(1)}")
            continue
        paths.append((start.group(1), end.group(1), group.group(1), float(slack.group(1)), chunk.rstrip()))
    need(paths, f"paths in {path}")
    paths.sort(key=lambda path: path[3])
    return paths


def ir_report(run, report, name):
    lines = [f"IR drop of sign-off run {name}", f"Excerpted by flow/view_reports.py from {run}", ""]
    ir_check = report.get("checks", {}).get("ir", {})
    need(ir_check.get("status"), "the ir check in report.json")
    lines.append(f"ir check: {ir_check.get('status')}")
    lines.append("")
    lines.append(f"{'net':5} {'drop %':>8} {'limit %':>8} {'drop mV':>8}  {'worst instance':40} {'x um':>9} {'y um':>9}")
    for net in NETS:
        item = check_item(report, "ir", f"drop/{net}")
        if not item:
            continue
        match = DROP.match(item.get("text", ""))
        if not need(match, f"a readable drop/{net} item ('{item.get('text')}')"):
            continue
        drop, limit, millivolts, where, x, y = match.groups()
        lines.append(f"{net:5} {drop:>8} {limit:>8} {millivolts:>8}  {where:40} {x:>9} {y:>9}")
    lines.append("")

    lines.append("Solver summary")
    for net in NETS:
        values = ir_log(run / "ir" / f"{net}.log")
        for label in IR_LINES:
            if label in values:
                lines.append(f"  {net} {label + ':':20} {values[label]}")
    lines.append("")

    power = figure(report, "power_mw")
    macros = figure(report, "macro_power_mw")
    total = check_item(report, "power", "total")
    lines.append("Power counted")
    if total:
        lines.append(f"  {total.get('text')}")
    if power is not None and macros is not None:
        lines.append(f"  total {power:.2f} mW, of which SRAMs {macros:.2f} mW ({100 * macros / power:.1f}%)")
    for label in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw"):
        value = figure(report, label)
        if value is not None:
            lines.append(f"  {label[:-9].replace('_', ' ')} {value:.2f} mW")
    lines.append("")

    notes = ir_check.get("notes", []) + report.get("checks", {}).get("power", {}).get("notes", [])
    if notes:
        lines.append("Notes of sign-off")
        lines += [f"  {note}" for note in notes]
    return lines


def hold_report(run, report, name):
    lines = [f"Hold of sign-off run {name}", f"Excerpted by flow/view_reports.py from {run}", ""]
    slack_check = report.get("checks", {}).get("slack", {})
    need(slack_check.get("status"), "the slack check in report.json")
    lines.append(f"slack check: {slack_check.get('status')}")
    lines.append("")
    lines.append(f"{'item':22} {'slack ns':>10}  worst path")
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("hold", "output_hold"):
                item = check_item(report, "slack", f"{kind}/{mode}/{corner}")
                if not item:
                    continue
                match = HOLD.match(item.get("text", ""))
                if need(match, f"a readable {kind}/{mode}/{corner} item ('{item.get('text')}')"):
                    lines.append(f"{kind + '/' + mode + '/' + corner:22} {match.group(1):>10}  {match.group(3)}")
    lines.append("")

    worst = []
    for mode in MODES:
        for corner in CORNERS:
            path = run / "timing" / mode / corner / "hold.rpt"
            paths = hold_paths(path)
            if not paths:
                continue
            lines.append(f"Worst hold paths, mode {mode}, corner {corner} ({path.relative_to(run)})")
            lines.append(f"  {'slack ns':>9}  {'group':11} startpoint -> endpoint")
            for start, end, group, slack, _ in paths:
                lines.append(f"  {slack:9.4f}  {group:11} {start} -> {end}")
            lines.append("")
            worst.append((mode, corner, paths[0][4]))
    for mode, corner, text in worst:
        lines.append(f"Worst path in full, mode {mode}, corner {corner}")
        lines.append(text)
        lines.append("")

    notes = slack_check.get("notes", [])
    if notes:
        lines.append("Notes of sign-off")
        lines += [f"  {note}" for note in notes]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = Path(args.run)
    say(f"reading {run}")
    report = read_json(run / "report.json")
    name = report.get("name") or need(None, "the run's name in report.json") or run.name
    # Write each report whose sources are complete, and fail if either is not
    before = len(missing)
    ir_lines = ir_report(run, report, name)
    ir_complete = len(missing) == before
    before = len(missing)
    hold_lines = hold_report(run, report, name)
    hold_complete = len(missing) == before

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for kind, lines, complete in (("ir", ir_lines, ir_complete), ("hold", hold_lines, hold_complete)):
        path = out / f"{name}_{kind}.rpt"
        if complete:
            path.write_text("\n".join(lines) + "\n")
            say(f"wrote {path}")
        else:
            path.unlink(missing_ok=True)
            say(f"FAIL {path} not written")
    if missing:
        for what in missing:
            say(f"FAIL missing {what}")
        say(f"FAIL {len(missing)} needed files or sections missing")
        sys.exit(1)


if __name__ == "__main__":
    main()
