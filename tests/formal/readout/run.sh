#!/usr/bin/env bash
# Proof of the N2H read-out pop rule
set -u
here=$(cd "$(dirname "$0")" && pwd)

build=${1:-build/formal/readout}
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Check the tools
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 bc; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done

# Find the pop rule in the tracker
root=$(cd "$here/../../.." && pwd)
rule=$(grep -n "assert property.*!queue_pop || read_head_free" "$root/rtl/acton_tracker.sv" | cut -d: -f1)
if [ -z "$rule" ]; then
  echo "FAIL: the pop rule assertion is missing from rtl/acton_tracker.sv"
  exit 1
fi
echo "pop rule at acton_tracker.sv:$rule, runs in $build"

# Run one task and print its status and time
run_task() {
  local task=$1
  local start seconds
  echo "running $task"
  start=$(date +%s.%N)
  (cd "$here" && sby -f -j 1 -d "$build/$task" readout.sby "$task") > "$build/$task.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  status=ERROR
  if [ -f "$build/$task/status" ]; then
    read -r status _ < "$build/$task/status"
  fi
  printf '%-13s %-8s %6.1f s\n' "$task" "$status" "$seconds"
}

failed=0

# Prove the rule with the writes spaced
run_task prove
if [ "$status" != PASS ]; then
  echo "FAIL: the proof did not pass, see $build/prove.log"
  failed=1
elif ! grep -B4 'cell $assert' "$build/prove/model/design_prep.il" | grep -q "acton_tracker.sv:$rule\."; then
  echo "FAIL: the proven model lacks the pop rule"
  failed=1
else
  echo "proved: a pop never meets a held read"
fi

# Break the rule with back-to-back writes
run_task back_to_back
if [ "$status" != FAIL ]; then
  echo "FAIL: back-to-back writes ended in $status, not in a counterexample"
  failed=1
elif ! grep -q "failed assertion .* at acton_tracker.sv:$rule\." "$build/back_to_back/logfile.txt"; then
  grep "failed assertion" "$build/back_to_back/logfile.txt"
  echo "FAIL: back-to-back writes failed another assertion"
  failed=1
else
  grep -o "failed assertion .*" "$build/back_to_back/logfile.txt" | sed 's/^/  /'
  echo "refuted as expected: back-to-back writes let a pop meet a held read"
fi

# Reach a held read with lines queued
run_task cover_hold
if [ "$status" != PASS ]; then
  echo "FAIL: a held read with lines queued was not reached, see $build/cover_hold.log"
  failed=1
else
  grep -o "reached cover statement .*" "$build/cover_hold/logfile.txt" | sed 's/^/  /'
  echo "reached: a held read with lines queued"
fi

if [ "$failed" -ne 0 ]; then
  echo "readout proof FAILED"
  exit 1
fi
echo "readout proof PASSED"
