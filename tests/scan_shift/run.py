#!/usr/bin/env python3
# Scan shift simulation runner

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
KIT_FILES = ["AO", "INVBUF", "OA", "SIMPLE"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
VARIANT = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|SRAM)$")


def say(text):
    print(f"scan shift: {text}", flush=True)


def parse_modules(path):
    """Map each module of a cell file to its ports and their directions."""
    modules = {}
    text = path.read_text(errors="replace")
    for match in re.finditer(r"^\s*`SCAN_FLOP\((\w+)\)", text, re.M):
        modules[match.group(1)] = [("output", "QN"), ("input", "D"), ("input", "SE"),
                                   ("input", "SI"), ("input", "CLK")]
    for match in re.finditer(r"^\s*`CLOCK_GATE\((\w+)\)", text, re.M):
        modules[match.group(1)] = [("output", "GCLK"), ("input", "ENA"), ("input", "SE"),
                                   ("input", "CLK")]
    for match in re.finditer(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
        name, ports, body = match.group(1), match.group(3) or "", match.group(4)
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output)\s+(?:reg\s+|wire\s+)?([^;]*);", body, re.M):
            for port in declaration.group(2).split(","):
                directions[port.strip()] = declaration.group(1)
        modules[name] = [(directions.get(port.strip(), "input"), port.strip())
                         for port in ports.split(",") if port.strip()]
    return modules


def used_cells(netlist):
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    keywords = {"module", "input", "output", "wire", "assign", "reg", "inout"}
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                cells.add(match.group(1))
    return cells


def write_aliases(path, cells, known):
    """Map other threshold voltages to the kit's RVT models, which are the only ones shipped."""
    lines = []
    missing = []
    for cell in sorted(cells):
        if cell in known:
            continue
        if PHYSICAL.match(cell):
            lines.append(f"module {cell};\nendmodule\n")
            continue
        variant = VARIANT.match(cell)
        base = variant.group(1) + "R" if variant else None
        if base not in known:
            missing.append(cell)
            continue
        ports = known[base]
        names = ", ".join(port for _, port in ports)
        lines.append(f"module {cell} ({names});")
        for direction, port in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for _, port in ports)
        lines.append(f"  {base} model ({connections});")
        lines.append("endmodule\n")
    path.write_text("\n".join(lines))
    return missing


def write_chains(path, description):
    chains = description["chains"]
    longest = max(chain["length"] for chain in chains)
    port_bit = lambda name: int(re.search(r"\[(\d+)\]$", name).group(1))

    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {longest};",
        f"localparam int LENGTH [CHAINS] = {table(chain['length'] for chain in chains)};",
        f"localparam int GROUP [CHAINS] = {table(int(chain['shift_clock'][-1]) for chain in chains)};",
        f"localparam int SCAN_IN [CHAINS] = {table(port_bit(chain['scan_in']) for chain in chains)};",
        f"localparam int SCAN_OUT [CHAINS] = {table(port_bit(chain['scan_out']) for chain in chains)};",
        "localparam bit SCAN_OUT_INVERTED [CHAINS] = "
        + table(int(chain["scan_out_inverted"]) for chain in chains) + ";",
    ]
    inverted = []
    for chain in chains:
        bits = "".join("1" if flop["inverted"] else "0" for flop in reversed(chain["flops"]))
        inverted.append(f"{longest}'({len(bits)}'b{bits})")
    lines.append("localparam logic [MAX_LENGTH-1:0] INVERTED [CHAINS] = '{\n  "
                 + ",\n  ".join(inverted) + "};")
    lines.append("wire [MAX_LENGTH-1:0] state [CHAINS];")
    for index, chain in enumerate(chains):
        references = ",\n    ".join(f"dut.\\{flop['name']} .QN" for flop in reversed(chain["flops"]))
        lines.append(f"assign state[{index}] = MAX_LENGTH'({{\n    {references}}});")
    path.write_text("\n".join(lines) + "\n")


def apply_case(description, case):
    change = case["swap"]
    flops = description["chains"][change["chain"]]["flops"]
    first, second = (position - 1 for position in change["positions"])
    flops[first]["name"], flops[second]["name"] = flops[second]["name"], flops[first]["name"]
    say(f"case {case['name']}: chain {change['chain']} positions {change['positions']} swapped")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--macros", nargs="+", default=sorted(str(path) for path in Path("rtl/sim").glob("fakeram*.sv")))
    parser.add_argument("--build", default="build/scan/shift")
    parser.add_argument("--case", help="a changed description that the bench must reject")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "2")))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    # Read the chain description
    description = json.loads(Path(arguments.chains).read_text())
    lengths = [chain["length"] for chain in description["chains"]]
    say(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops from {arguments.chains}")
    case = None
    if arguments.case:
        case = json.loads(Path(arguments.case).read_text())
        apply_case(description, case)
    build = Path(arguments.build) / (case["name"] if case else "chains")
    build.mkdir(parents=True, exist_ok=True)

    # Find a model for every cell of the netlist
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    kit_files = [next(kit.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v")) for group in KIT_FILES]
    sources = [HERE / "cells.sv"] + kit_files + [Path(path) for path in arguments.macros]
    known = {}
    for source in sources:
        known.update(parse_modules(source))
    cells = used_cells(arguments.netlist)
    missing = write_aliases(build / "aliases.sv", cells, known)
    if missing:
        say(f"FAIL no model for {', '.join(missing)}")
        return 1
    say(f"{len(cells)} cell types in {arguments.netlist}")

    # Build the bench
    write_chains(build / "scan_chains.svh", description)
    command = [
        "verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
        "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-TIMESCALEMOD",
        "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
        "-Mdir", str(build / "obj"), f"-I{build}",
        str(HERE / "scan_shift_tb.sv"), str(build / "aliases.sv"),
        *[str(source) for source in sources], arguments.netlist,
    ]
    say("compiling the bench")
    compiled = subprocess.run(command, capture_output=True, text=True)
    (build / "verilator.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode:
        say(f"FAIL the bench does not compile, see {build / 'verilator.log'}")
        return 1

    # Run it, naming the flop of each failed position
    say("shifting")
    names = {(index, position + 1): flop["name"]
             for index, chain in enumerate(description["chains"])
             for position, flop in enumerate(chain["flops"])}
    run = subprocess.Popen([str(build / "obj/Vscan_shift_tb"), "+verilator+rand+reset+2",
                            f"+verilator+seed+{arguments.seed}"],
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    failed = passed = False
    for line in run.stdout:
        line = line.rstrip()
        match = re.search(r"chain (\d+) position (\d+) ", line)
        if match:
            line += f" [{names.get((int(match.group(1)), int(match.group(2))), '?')}]"
        print(line, flush=True)
        failed |= line.startswith("scan shift: FAIL")
        passed |= line.startswith("scan shift: PASS")
    status = run.wait()

    # Judge the run
    if case:
        if status and failed:
            say(f"case {case['name']}: rejected as it must be")
            return 0
        say(f"FAIL case {case['name']} was not rejected")
        return 1
    if status or not passed:
        say("FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
