#!/usr/bin/env python3
"""Compare two port records of one bench run.

Usage: compare.py REFERENCE CANDIDATE PORTS
Each record line holds a time and the port vector in hex, written whenever
the vector changed at a clock edge. PORTS lists the port names and widths in
the vector's order, most significant first. Prints the first difference of
each port and exits 1 on any difference.
"""
import sys


def read(path):
    records = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"FAIL: unparsed line in {path}: {line.strip()}")
            records.append((int(fields[0]), int(fields[1].replace("x", "0").replace("z", "0"), 16),
                            "x" in fields[1] or "z" in fields[1]))
    return records


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        sys.exit(2)
    ports = []
    for line in open(sys.argv[3]):
        name, width = line.split()
        ports.append((name, int(width)))
    total = sum(width for _, width in ports)
    reference = read(sys.argv[1])
    candidate = read(sys.argv[2])
    if not reference or not candidate:
        print("FAIL: an empty port record")
        sys.exit(1)

    # Walk both records over the union of their times
    times = sorted(set(t for t, _, _ in reference) | set(t for t, _, _ in candidate))
    ia = ib = 0
    va = vb = None
    differing = {}
    for time in times:
        while ia < len(reference) and reference[ia][0] <= time:
            va = reference[ia][1]
            ia += 1
        while ib < len(candidate) and candidate[ib][0] <= time:
            vb = candidate[ib][1]
            ib += 1
        if va != vb:
            diff = (va or 0) ^ (vb or 0)
            shift = total
            for name, width in ports:
                shift -= width
                if name not in differing and (diff >> shift) & ((1 << width) - 1):
                    differing[name] = time
    for name, time in sorted(differing.items(), key=lambda item: item[1]):
        print(f"DIFFER {name} first at {time} ps")
    print(f"{len(ports) - len(differing)} of {len(ports)} ports equal over {len(times)} changes")
    sys.exit(1 if differing else 0)


if __name__ == "__main__":
    main()
