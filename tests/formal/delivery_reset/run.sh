#!/usr/bin/env bash
# Proof that no H2N delivery goes in the cycle after a core reset edge
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

build=${1:-build/formal/delivery_reset}
cases=${2:-all}
mkdir -p "$build/src"
build=$(cd "$build" && pwd)
src=$build/src

# Check the tools
for tool in sby yosys yosys-smtbmc yices-smt2 python3 bc; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done

# Stage the sources
cp "$root/rtl/acton_clock_gate.sv" "$root/rtl/sim/fakeram7_64x28.sv" \
  "$root/rtl/acton_sram_64x28.sv" "$root/rtl/acton_sram_port.sv" "$root/rtl/acton_channels.sv" \
  "$here/harness.sv" "$here/delivery_reset.sby" "$src/"

# Hold every clock gate open
# The solver takes one clock for every register and rejects a gated one.
# Every register gate of the unit keeps its hold multiplexers, and the SRAM
# wrappers are black boxes here, so the open gate changes no state. The
# gating itself is checked by the bench and by the cycle comparison against
# release 1.1, not by this proof.
cp "$root/tests/formal/clock_gate_open.sv" "$src/ICGx1_ASAP7_75t_R.sv"

# Write the bad case, in which the H2N lookup register loses its reset
if ! python3 - "$root/rtl/acton_channels.sv" "$src/acton_channels_unreset.sv" <<'PYTHON'
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
reset = """      if (!rst_n) begin
        pick_valid <= 1'b0;
        pick_mask <= '0;
        look_valid <= 1'b0;
      end else begin
"""
if text.count(reset) != 1:
    sys.exit("the look_valid reset is not in rtl/acton_channels.sv as expected")
open(target, "w").write(text.replace(reset, reset.replace("        look_valid <= 1'b0;\n", "")))
PYTHON
then
  echo "FAIL: the bad case could not be written"
  exit 1
fi
echo "runs in $build"

# Run one task and print its status and time
run_task() {
  local task=$1
  local start seconds
  echo "running $task"
  start=$(date +%s.%N)
  (cd "$src" && sby -f -j 1 -d "$build/$task" delivery_reset.sby "$task") > "$build/$task.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  status=ERROR
  if [ -f "$build/$task/status" ]; then
    read -r status _ < "$build/$task/status"
  fi
  printf '%-13s %-8s %6.1f s\n' "$task" "$status" "$seconds"
}

failed=0

if [ "$cases" = all ]; then
  # Prove that deliver and record_read_valid stay low after a reset edge
  run_task prove
  if [ "$status" != PASS ]; then
    echo "FAIL: the proof did not pass, see $build/prove.log"
    failed=1
  elif ! grep -B4 'cell $assert' "$build/prove/model/design_prep.il" | grep -q '"harness.sv:'; then
    echo "FAIL: the proven model lacks the harness's assertion"
    failed=1
  else
    echo "proved: no delivery and no record read in the cycle after a reset edge"
  fi

  # Check that message_space reaches the unit through deliver only
  # With deliver cut, no cell may read message_space, and without the cut the
  # query must find the reader, or it proves nothing.
  echo "running message_space structure"
  readers() {
    (cd "$src" && yosys -q -l "$build/structure_$1.log" -p "
      read_slang --top acton_channels -G DIRECTION=0 acton_clock_gate.sv ICGx1_ASAP7_75t_R.sv fakeram7_64x28.sv \
        acton_sram_64x28.sv acton_sram_port.sv acton_channels.sv --blackboxed-module acton_sram_64x28
      chformal -remove
      prep -top acton_channels
      select -assert-count 1 w:g_h2n.deliver
      $2
      opt_clean
      tee -o $build/structure_$1.txt select -list w:message_space %co1 c:* %i" > /dev/null 2>&1) || return 1
    [ -f "$build/structure_$1.txt" ] || return 1
    grep -c "^acton_channels/" "$build/structure_$1.txt" || true
  }
  whole=$(readers whole "") || whole=ERROR
  cut=$(readers cut "cutpoint w:g_h2n.deliver") || cut=ERROR
  echo "  cells reading message_space: $whole, with deliver cut: $cut"
  if [ "$whole" = ERROR ] || [ "$cut" = ERROR ]; then
    echo "FAIL: the structure query did not run, see $build/structure_*.log"
    failed=1
  elif [ "$whole" -lt 1 ]; then
    echo "FAIL: the query found no reader of message_space in the whole unit"
    failed=1
  elif [ "$cut" -ne 0 ]; then
    echo "FAIL: message_space reaches the unit other than through deliver"
    failed=1
  else
    echo "shown: message_space reaches the unit through deliver only"
  fi
fi

# Refute the unit without the lookup reset
run_task look_unreset
if [ "$status" != FAIL ]; then
  echo "FAIL: look_unreset ended in $status, not in a counterexample"
  failed=1
elif ! grep -q "Assert failed in harness: harness.sv" "$build/look_unreset/logfile.txt"; then
  echo "FAIL: look_unreset failed another assertion"
  failed=1
else
  grep -o "Assert failed in harness.*" "$build/look_unreset/logfile.txt" | head -2 | sed 's/^/  /'
  echo "refuted as expected: a lookup left valid over a reset edge delivers"
fi

if [ "$failed" -ne 0 ]; then
  echo "delivery_reset $cases FAILED"
  exit 1
fi
if [ "$cases" = all ]; then
  echo "delivery_reset proof PASSED"
else
  echo "delivery_reset bad case refuted"
fi
