#!/usr/bin/env python3
# Source list of a netlist reset run

import argparse
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests/scan_shift"))
from run import parse_modules, used_cells, write_aliases  # noqa: E402

KIT_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]


def say(text):
    print(f"reset sources: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()

    # Find the kit's cell models, which exist for RVT alone
    if "FLOW_HOME" not in os.environ:
        say("FAIL FLOW_HOME is not set")
        return 1
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    kit_files = []
    for group in KIT_GROUPS:
        found = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not found:
            say(f"FAIL no {group} cell models in {kit}")
            return 1
        kit_files.append(found[-1])

    # Map the other thresholds to them
    if not Path(arguments.netlist).is_file():
        say(f"FAIL no netlist {arguments.netlist}")
        return 1
    known = {}
    for source in kit_files:
        known.update(parse_modules(source))
    for source in arguments.macros:
        known.update(parse_modules(Path(source)))
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    cells = used_cells(arguments.netlist)
    missing = write_aliases(build / "cell_aliases.sv", cells, known)
    if missing:
        say(f"FAIL no model for {', '.join(missing)}")
        return 1
    say(f"{len(cells)} cell types in {arguments.netlist}, models from {kit}")

    # Write the list
    sources = [*kit_files, build / "cell_aliases.sv", *arguments.macros, arguments.netlist, arguments.bench]
    (build / "files.f").write_text("".join(f"{source}\n" for source in sources))
    say(f"wrote {build / 'files.f'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
