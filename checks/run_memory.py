#!/usr/bin/env python3
"""Sample the memory of a sign-off run and its tools, by group.

Usage: run_memory.py OUT_DIR PID [INTERVAL_S]

Every INTERVAL_S seconds (default 10) the resident memory of process PID and
of every process below it is read from /proc, with the part of it that is
swapped out. A tool is counted to the tool
folder under OUT_DIR (a group's, or one that several groups share) that
appears in its working folder or command line; the run's own process and
anything else count as "main". Each sample is one
line of OUT_DIR/../NAME.memory.csv (NAME being OUT_DIR's own name), because
the run empties OUT_DIR as it starts. When PID ends, the peak of the whole
run, of "main" and of each group is written to NAME.memory.txt beside it,
with the time of each peak from the start, and so are the peak of the run's
swapped-out memory ("swapped") and of the machine's swap in use
("machine_swap"), since resident memory alone hides a run that pages. The
script exits 1 if PID was never seen, so that a watch that measured nothing
does not pass for one.
"""

import os
import sys
import time


def children_map():
    """Return {pid: [child pids]} and {pid: (rss_kb, swap_kb, args, cwd)} for every process."""
    kids = {}
    info = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f"/proc/{pid}/stat") as stream:
                stat = stream.read()
            ppid = int(stat[stat.rindex(")") + 2:].split()[1])
            rss = 0
            swap = 0
            with open(f"/proc/{pid}/status") as stream:
                for line in stream:
                    if line.startswith("VmRSS:"):
                        rss = int(line.split()[1])
                    elif line.startswith("VmSwap:"):
                        swap = int(line.split()[1])
            with open(f"/proc/{pid}/cmdline", "rb") as stream:
                args = stream.read().replace(b"\0", b" ").decode(errors="replace")
            try:
                cwd = os.readlink(f"/proc/{pid}/cwd")
            except OSError:
                cwd = ""
        except (OSError, ValueError, IndexError):
            continue
        kids.setdefault(ppid, []).append(pid)
        info[pid] = (rss, swap, args, cwd)
    return kids, info


def tree(root, kids):
    """Return root and every process below it."""
    found = [root]
    index = 0
    while index < len(found):
        found.extend(kids.get(found[index], []))
        index += 1
    return found


def group_of(args, cwd, out_dirs):
    """Return the group folder named in a command line or working folder."""
    for text in (cwd + "/", args):
        for out_dir in out_dirs:
            position = text.find(out_dir + "/")
            if position >= 0:
                rest = text[position + len(out_dir) + 1:]
                name = rest.split("/")[0].split()[0] if rest.strip() else ""
                if name:
                    return name
    return "main"


def machine_swap_kb():
    """Return the swap in use on the machine, in kB."""
    fields = {}
    with open("/proc/meminfo") as stream:
        for line in stream:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0])
    return fields["SwapTotal"] - fields["SwapFree"]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    out_dir = os.path.abspath(sys.argv[1])
    out_dirs = {out_dir, os.path.realpath(sys.argv[1])}
    root = int(sys.argv[2])
    interval = float(sys.argv[3]) if len(sys.argv) == 4 else 10.0
    base = os.path.join(os.path.dirname(out_dir), os.path.basename(out_dir))
    start = time.time()
    peaks = {}
    seen = False
    with open(base + ".memory.csv", "w") as samples:
        samples.write("seconds,total_mb,groups\n")
        while True:
            kids, info = children_map()
            if root not in info:
                break
            seen = True
            groups = {}
            swapped = 0
            for pid in tree(root, kids):
                if pid not in info:
                    continue
                rss, swap, args, cwd = info[pid]
                name = group_of(args, cwd, out_dirs) if pid != root else "main"
                groups[name] = groups.get(name, 0) + rss
                swapped += swap
            now = time.time() - start
            total = sum(groups.values())
            groups["total"] = total
            swap_peaks = {"swapped": swapped, "machine_swap": machine_swap_kb()}
            for name, rss in list(groups.items()) + list(swap_peaks.items()):
                if rss > peaks.get(name, (0, 0))[0]:
                    peaks[name] = (rss, now)
            samples.write("%.0f,%.0f,%s\n" % (now, total / 1024, " ".join(
                "%s=%.0f" % (name, rss / 1024) for name, rss in sorted(groups.items()) + sorted(swap_peaks.items())
                if name != "total")))
            samples.flush()
            time.sleep(interval)
    if not seen:
        sys.exit(f"run_memory: process {root} was not found")
    with open(base + ".memory.txt", "w") as summary:
        summary.write(f"# Peak resident memory of {out_dir}, sampled every {interval:.0f} s by checks/run_memory.py\n")
        summary.write("%-14s %9s %9s\n" % ("part", "peak_mb", "at_s"))
        fixed = ("total", "main", "swapped", "machine_swap")
        order = ["total", "main"] + sorted(name for name in peaks if name not in fixed) + ["swapped", "machine_swap"]
        for name in order:
            if name in peaks or name in fixed:
                rss, when = peaks.get(name, (0, 0))
                summary.write("%-14s %9.0f %9.0f\n" % (name, rss / 1024, when))
        summary.write("%-14s %9s %9.0f\n" % ("run_time", "", time.time() - start))


if __name__ == "__main__":
    main()
