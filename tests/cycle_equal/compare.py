#!/usr/bin/env python3
"""Compare the port values of two value-change dumps of one bench run.

Usage: compare.py REFERENCE.vcd CANDIDATE.vcd PORTS
PORTS holds one port name a line. Each port's value is compared at every
time at which either dump changes it. Prints each port that differs, with
its first differing time, and exits 1 if any port differs or is missing.
"""
import sys


def read(path, ports):
    """Return {port: [(time, value), ...]} for the ports in the design's scope."""
    codes = {}
    depth = 0
    scope = []
    changes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                if scope and scope[-1] == "dut" and words[4] in ports:
                    codes.setdefault(words[3], []).append(words[4])
            elif words[0] == "$enddefinitions":
                break
        time = 0
        for line in handle:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                continue
            if head == "b":
                value, code = line[1:].split()
            elif head in "01xzXZ":
                value, code = head, line[1:].strip()
            else:
                continue
            for port in codes.get(code, ()):
                history = changes.setdefault(port, [])
                if history and history[-1][0] == time:
                    history[-1] = (time, value)
                else:
                    history.append((time, value))
    return changes, set(p for names in codes.values() for p in names)


def normal(value):
    return value.lstrip("0") or "0"


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        sys.exit(2)
    ports = [p.strip() for p in open(sys.argv[3]) if p.strip()]
    reference, seen_r = read(sys.argv[1], set(ports))
    candidate, seen_c = read(sys.argv[2], set(ports))
    failed = 0
    for port in ports:
        if port not in seen_r or port not in seen_c:
            print(f"MISSING {port}")
            failed += 1
            continue
        a = reference.get(port, [])
        b = candidate.get(port, [])
        times = sorted(set(t for t, _ in a) | set(t for t, _ in b))
        ia = ib = 0
        va = vb = None
        for time in times:
            while ia < len(a) and a[ia][0] <= time:
                va = normal(a[ia][1])
                ia += 1
            while ib < len(b) and b[ib][0] <= time:
                vb = normal(b[ib][1])
                ib += 1
            if va != vb:
                print(f"DIFFER {port} at {time} ps: {va} against {vb}")
                failed += 1
                break
    print(f"{len(ports) - failed} of {len(ports)} ports equal")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
