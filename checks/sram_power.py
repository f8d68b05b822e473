#!/usr/bin/env python3
"""SRAM power counted for IR drop against the specified full-rate power.

Usage: sram_power.py RUN_DIR LIMITS [--tolerance PCT]

RUN_DIR is a sign-off run's folder, whose power/instances.tsv gives each
instance's Liberty power at the workload. LIMITS is the variant's limits file,
whose [power] macro_mw the sign-off command adds to each SRAM of that master.
Each SRAM's sum is compared with its required power. The script exits 1 when
an SRAM lands outside the tolerance, or when a file, column or master is
missing.
"""

import argparse
import csv
import sys
import tomllib

# Full-rate power of each SRAM master (specification, Power grid and IR drop)
REQUIRED_MW = {
    "fakeram_256x128": 4.0,
    "fakeram_256x64": 2.5,
    "fakeram7_256x34": 1.5,
    "fakeram7_64x28": 0.6,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir")
    parser.add_argument("limits")
    parser.add_argument("--tolerance", type=float, default=5.0)
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as stream:
            added = tomllib.load(stream)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL: no [power] macro_mw in {args.limits}: {error}")
    missing = sorted(set(REQUIRED_MW) - set(added))
    if missing:
        sys.exit(f"FAIL: {args.limits} adds nothing for {', '.join(missing)}")

    path = f"{args.run_dir}/power/instances.tsv"
    rows = []
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                if row["cell"] in REQUIRED_MW:
                    liberty = 1000 * float(row["total_w"])
                    rows.append((row["instance"], row["cell"], liberty, added[row["cell"]]))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    if not rows:
        sys.exit(f"FAIL: no SRAM instance in {path}")

    print(f"SRAM power counted for IR drop, from {path} and {args.limits}")
    print("%-46s %-16s %9s %9s %9s %9s %7s" % ("instance", "cell", "liberty", "added", "counted", "required", "diff"))
    failed = 0
    for instance, cell, liberty, extra in sorted(rows):
        counted = liberty + extra
        required = REQUIRED_MW[cell]
        difference = 100 * (counted / required - 1)
        mark = ""
        if abs(difference) > args.tolerance:
            mark = "  FAIL"
            failed += 1
        print("%-46s %-16s %9.3f %9.3f %9.3f %9.3f %+6.1f%%%s" % (instance, cell, liberty, extra, counted,
                                                                 required, difference, mark))
    print(f"sram power: {len(rows) - failed} of {len(rows)} SRAMs within {args.tolerance:g}% of their required power")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
