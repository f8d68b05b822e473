#!/usr/bin/env python3
# Threshold voltage mix

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

VT_MASTER = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s*(#\s*\(.*\))?\s*(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(", re.S)


class Unreadable(Exception):
    pass


def say(text):
    print(f"vt mix: {text}", flush=True)


def netlist_masters(path):
    """Return the master of every instance in a flat structural netlist."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # Split statements at semicolons outside escaped names
    statements = []
    start = 0
    for match in re.finditer(r"\\\S+|;", text):
        if match.group(0) == ";":
            statements.append(text[start:match.start()])
            start = match.end()
    if text[start:].strip() not in ("", "endmodule"):
        raise Unreadable(f"text after the last statement: {text[start:].strip()[:60]!r}")

    # Sort the statements into declarations and instances
    modules = []
    masters = []
    for statement in statements:
        body = statement.strip()
        while body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
        if not body:
            continue
        word = body.split(None, 1)[0].split("(", 1)[0]
        if word == "module":
            modules.append(body.split(None, 2)[1].split("(", 1)[0])
            continue
        if word in DECLARATIONS:
            continue
        match = INSTANCE.match(body)
        if not match:
            raise Unreadable(f"statement not understood: {' '.join(body.split())[:80]!r}")
        masters.append(match.group(1))
    if len(modules) != 1:
        raise Unreadable(f"expected one flat module, found {len(modules)}: {' '.join(modules[:5])}")
    return masters


def def_masters(path):
    """Return the master of every component of a DEF."""
    masters = []
    declared = None
    inside = False
    statement = ""
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        raise Unreadable(f"bad COMPONENTS line: {line.strip()!r}")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                raise Unreadable(f"component not understood: {' '.join(fields)[:80]!r}")
            masters.append(fields[2])
    if declared is None:
        raise Unreadable("no COMPONENTS section")
    if inside:
        raise Unreadable("COMPONENTS section has no end")
    if declared != len(masters):
        raise Unreadable(f"COMPONENTS declares {declared} but lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="percent of cells")
    parser.add_argument("--macros", default="fakeram*", help="glob of macro masters")
    arguments = parser.parse_args()
    path = arguments.netlist or arguments.def_file

    # Read the instances
    say(f"reading {path}")
    try:
        masters = netlist_masters(path) if arguments.netlist else def_masters(path)
    except (OSError, Unreadable) as error:
        say(f"FAIL cannot read {path}: {error}")
        return 1

    # Sort the masters by threshold voltage
    macro_pattern = re.compile("^" + re.escape(arguments.macros).replace(r"\*", ".*") + "$")
    counts = Counter()
    excluded = Counter()
    unknown = Counter()
    for master in masters:
        if PHYSICAL_MASTER.match(master):
            excluded["fill and tap"] += 1
        elif macro_pattern.match(master):
            excluded["macros"] += 1
        elif VT_MASTER.match(master):
            counts[VT_MASTER.match(master).group(1)] += 1
        else:
            unknown[master] += 1
    if unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        say(f"FAIL masters of no known threshold voltage: {listed}")
        return 1
    total = sum(counts.values())
    if total == 0:
        say("FAIL no standard cells found")
        return 1

    # Report the mix
    say(f"{len(masters)} instances, of which {total} standard cells counted")
    for kind, count in sorted(excluded.items()):
        say(f"  not counted: {count} {kind}")
    for suffix in ("SL", "L", "R"):
        say(f"  {VT_NAMES[suffix]:<5} {counts[suffix]:>8} {100.0 * counts[suffix] / total:6.2f}%")
    slvt = 100.0 * counts["SL"] / total
    if slvt > arguments.max_slvt:
        say(f"FAIL SLVT is {slvt:.2f}% of cells, above {arguments.max_slvt:g}%")
        return 1
    say(f"PASS SLVT is {slvt:.2f}% of cells, within {arguments.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
