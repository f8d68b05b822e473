#!/usr/bin/env python3
"""Load rate of every register bank in a bench run, from the simulator's activity.

Reads the value-change dump of one bench run and the synthesis register
record (source register bits), and counts, for every register variable of
the RTL (a vector, or one entry of an array), the clock edges after which its
value changed. That count is a lower bound on the register's loads: a load
of the value it already holds leaves no trace in the dump.

Usage: load_rates.py DUMP REGISTERS OUT.tsv [--scope acton_mce_tb.dut]
Writes one row per bank (a register name with its entry indices taken out):
bank, flops, entries, mean entry change rate, busiest entry's rate, and the
rate at which any entry of the bank changed.
"""
import re
import sys
from collections import defaultdict

FAST_NS = 1.0    # clk
SLOW_NS = 2.5    # hclk, the AHB side of the register block
SLOW_PREFIXES = ("u_regs.u_fabric.",)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    args = sys.argv[1:]
    scope = "acton_mce_tb.dut"
    if "--scope" in args:
        at = args.index("--scope")
        scope = args[at + 1]
        del args[at:at + 2]
    if len(args) != 3:
        fail(__doc__.strip().splitlines()[-4])
    dump, registers, out = args

    # Register bits kept by synthesis
    bits = []
    with open(registers) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                fail(f"unparsed register record line: {line.strip()}")
            if fields[1] == "kept":
                bits.append(fields[0])
    if not bits:
        fail(f"no kept register in {registers}")

    # Variables of the dump under the design's scope
    path = []
    variables = {}
    end_ns = 0.0
    scale_ns = None
    with open(dump) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 1 else next(handle).strip()
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                if not match:
                    fail(f"unparsed timescale: {text}")
                unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
                scale_ns = int(match.group(1)) * unit
            elif words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var":
                full = ".".join(path)
                if full == scope or full.startswith(scope + "."):
                    name = ".".join(path[len(scope.split(".")):] + [words[4]])
                    variables[name] = (words[3], int(words[2]))
            elif words[0] == "$enddefinitions":
                break
        if scale_ns is None:
            fail("the dump has no timescale")

        # Map each register bit to its variable
        wanted = {}
        for bit in bits:
            if bit in variables:
                name = bit
            else:
                match = re.match(r"(.*)\[(\d+)\]$", bit)
                if not match or match.group(1) not in variables:
                    fail(f"register {bit} is not in the dump")
                name = match.group(1)
            code, width = variables[name]
            wanted.setdefault(code, [name, width, 0])[2] += 1

        # Count the distinct times at which each variable changed
        changes = defaultdict(int)
        last_time = {}
        time = 0
        for line in handle:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                continue
            if head == "b":
                code = line.split()[1]
            elif head in "01xzXZ":
                code = line[1:].strip()
            else:
                continue
            if code in wanted and last_time.get(code) != time:
                last_time[code] = time
                if time > 0:
                    changes[code] += 1
        end_ns = time * scale_ns
    if end_ns <= 0:
        fail("the dump holds no time")

    # Gather variables into banks
    banks = defaultdict(list)
    for code, (name, width, flops) in wanted.items():
        bank = re.sub(r"\[\d+\]", "", name)
        period = SLOW_NS if name.startswith(SLOW_PREFIXES) else FAST_NS
        cycles = end_ns / period
        banks[bank].append((name, flops, changes[code] / cycles, code))

    # Rate at which any entry of a bank changed
    any_rate = {}
    with open(dump) as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
        code_bank = {code: re.sub(r"\[\d+\]", "", name) for code, (name, _, _) in wanted.items()}
        seen = {}
        counts = defaultdict(int)
        time = 0
        for line in handle:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                continue
            if head == "b":
                code = line.split()[1]
            elif head in "01xzXZ":
                code = line[1:].strip()
            else:
                continue
            bank = code_bank.get(code)
            if bank is not None and time > 0 and seen.get(bank) != time:
                seen[bank] = time
                counts[bank] += 1
        for bank in banks:
            period = SLOW_NS if bank.startswith(SLOW_PREFIXES) else FAST_NS
            any_rate[bank] = counts[bank] / (end_ns / period)

    rows = []
    for bank, entries in banks.items():
        flops = sum(e[1] for e in entries)
        mean = sum(e[2] * e[1] for e in entries) / flops
        rows.append((bank, flops, len(entries), mean, max(e[2] for e in entries), any_rate[bank]))
    rows.sort(key=lambda r: -r[1])
    with open(out, "w") as handle:
        handle.write(f"# generated by tests/activity/load_rates.py from {dump}, {end_ns:.0f} ns\n")
        handle.write("bank\tflops\tentries\tmean_entry_rate\tbusiest_entry_rate\tany_entry_rate\n")
        for row in rows:
            handle.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]:.4f}\t{row[4]:.4f}\t{row[5]:.4f}\n")
    total = sum(r[1] for r in rows)
    print(f"load rates: {len(rows)} banks, {total} flops, {end_ns:.0f} ns, written to {out}")
    if total != len(bits):
        fail(f"{total} flops counted of {len(bits)} kept register bits")


if __name__ == "__main__":
    main()
