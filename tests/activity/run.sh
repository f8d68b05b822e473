#!/usr/bin/env bash
# Load rate of every register bank of a commit's RTL in the workload run
# Synthesizes the commit's RTL for its register record, runs the bench's
# workload test with a value-change dump of the design, and tabulates the
# rates. Verilator 5.046 stops on a traced build once a unit holds several
# gated clocks, so this serves the ungated RTL of release 1.1.
# Usage: tests/activity/run.sh COMMIT BUILD_FOLDER OUT.tsv
set -u
cd "$(dirname "$0")/../.."
commit=${1:?commit}
build=${2:?build folder}
out=${3:?output table}
mkdir -p "$build"
build=$(cd "$build" && pwd)
root=$(pwd)

# Take the commit's design, with this tree's bench and scripts
echo "activity: staging $commit"
rm -rf "$build/tree"
mkdir -p "$build/tree"
if ! git archive "$commit" | tar -x -C "$build/tree"; then
  echo "FAIL: no commit $commit"; exit 1
fi

# Synthesize it for the register record
echo "activity: synthesizing $commit"
if ! make -C "$build/tree" synth BUILD="$build/build" THREADS=4 > "$build/synth.log" 2>&1; then
  echo "FAIL: synthesis failed, see $build/synth.log"; exit 1
fi

# Run the workload with a dump of the design
echo "activity: building the traced bench"
if ! verilator --binary --timing --trace-vcd --trace-max-array 1024 --trace-max-width 4096 -j 4 \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module acton_mce_tb -Mdir "$build/obj" -o tb \
    "$build/tree"/rtl/*.sv "$build/tree"/rtl/sim/*.sv "$root"/tb/*.sv "$root"/tests/activity/dump.sv \
    > "$build/bench.log" 2>&1; then
  echo "FAIL: the bench did not build, see $build/bench.log"; exit 1
fi
echo "activity: running the workload"
"$build/obj/tb" +test=workload +period_ns=1.0 "+activity_dump=$build/workload.vcd" > "$build/workload.log" 2>&1
if ! grep -q "^BENCH PASS" "$build/workload.log"; then
  echo "FAIL: the workload did not pass, see $build/workload.log"; exit 1
fi

python3 tests/activity/load_rates.py "$build/workload.vcd" "$build/build/syn/registers.tsv" "$out"
status=$?
rm -f "$build/workload.vcd"
exit $status
