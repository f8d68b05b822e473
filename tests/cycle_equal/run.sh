#!/usr/bin/env bash
# Cycle comparison of the RTL against a reference commit
# Runs every bench test on the reference RTL and on the working tree's RTL,
# each with a dump of the design's ports, and compares every port's value at
# every change. The bench is the working tree's in both builds.
# Usage: tests/cycle_equal/run.sh REFERENCE_COMMIT [BUILD_FOLDER] [TEST...]
set -u
cd "$(dirname "$0")/../.."
reference=${1:?reference commit}
build=${2:-build/cycle_equal}
shift $(( $# >= 2 ? 2 : $# ))
tests=(workload latency races rings overrun held_delivery core_reset fabric_reset ecc regs tracker shift)
if [ $# -gt 0 ]; then
  tests=("$@")
fi
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Port names and widths of the design, from its module header
sed -n '/^module acton_mce/,/^);/p' rtl/acton_mce.sv | grep -E '^\s*(input|output)' > "$build/header.txt"
python3 - "$build/header.txt" "$build/ports.txt" "$build/port_bind.sv" <<'PYTHON'
import re
import sys

ports = []
for line in open(sys.argv[1]):
    match = re.match(r"\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)", line)
    if not match:
        sys.exit(f"FAIL: unparsed port line: {line.strip()}")
    width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 1
    ports.append((match.group(5), width))
if len(ports) < 10 or sum(w for _, w in ports) > 4096:
    sys.exit(f"FAIL: {len(ports)} ports read, which the record can't hold")
with open(sys.argv[2], "w") as handle:
    for name, width in ports:
        handle.write(f"{name} {width}\n")
with open(sys.argv[3], "w") as handle:
    names = ", ".join(name for name, _ in ports)
    handle.write("bind acton_mce acton_port_dump u_port_dump (.clk(clk), .hclk(hclk), "
                 f".ports({{{names}}}));\n")
PYTHON
[ -s "$build/port_bind.sv" ] || { echo "FAIL: no port list"; exit 1; }

# Reference RTL from git, candidate RTL from the working tree
rm -rf "$build/reference_rtl"
mkdir -p "$build/reference_rtl"
if ! git archive "$reference" rtl | tar -x -C "$build/reference_rtl"; then
  echo "FAIL: commit $reference has no rtl"; exit 1
fi

# Candidate RTL from the working tree, or a copy with the patches that
# CANDIDATE_PATCH lists, in order
candidate_rtl=rtl
if [ -n "${CANDIDATE_PATCH:-}" ]; then
  rm -rf "$build/candidate_rtl"
  cp -r rtl "$build/candidate_rtl"
  for candidate_patch in $CANDIDATE_PATCH; do
    if ! patch -s -d "$build/candidate_rtl" -p1 < "$candidate_patch"; then
      echo "FAIL: $candidate_patch does not apply"; exit 1
    fi
    echo "candidate: rtl with $candidate_patch"
  done
  candidate_rtl=$build/candidate_rtl
fi

build_bench() {
  local name=$1 rtl=$2
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module acton_mce_tb -Mdir "$build/$name" -o tb \
      "$rtl"/*.sv "$rtl"/sim/*.sv tb/*.sv tests/cycle_equal/port_dump.sv "$build/port_bind.sv" > "$build/$name.log" 2>&1; then
    echo "FAIL: the $name bench did not build, see $build/$name.log"; exit 1
  fi
}
build_bench reference "$build/reference_rtl/rtl" &
build_bench candidate "$candidate_rtl" &
wait
for name in reference candidate; do
  [ -x "$build/$name/tb" ] || { echo "FAIL: no $name bench"; exit 1; }
done

failed=0
for test in "${tests[@]}"; do
  for name in reference candidate; do
    "$build/$name/tb" "+test=$test" "+period_ns=1.0" "+port_dump=$build/$test.$name.txt" \
      > "$build/$test.$name.log" 2>&1 &
  done
  wait
  verdict="equal"
  if ! python3 tests/cycle_equal/compare.py "$build/$test.reference.txt" "$build/$test.candidate.txt" \
      "$build/ports.txt" > "$build/$test.compare.txt" 2>&1; then
    verdict="DIFFERENT"
    failed=$((failed + 1))
  fi
  bench=$(grep -E "^BENCH (PASS|FAIL)" "$build/$test.candidate.log" | tail -1)
  if [ "$bench" != "BENCH PASS" ]; then
    verdict="BENCH FAIL"
    failed=$((failed + 1))
  fi
  printf '%-14s %-10s %s\n' "$test" "$verdict" "$(tail -1 "$build/$test.compare.txt")"
  grep -m 5 -E "^(DIFFER|MISSING)" "$build/$test.compare.txt" | sed 's/^/               /'
  rm -f "$build/$test.reference.txt" "$build/$test.candidate.txt"
done
echo "cycle comparison against $reference: $(( ${#tests[@]} - failed )) of ${#tests[@]} tests equal at every port"
[ "$failed" -eq 0 ]
