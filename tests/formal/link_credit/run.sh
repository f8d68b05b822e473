#!/usr/bin/env bash
# Proof of the link port's request credit rule
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

build=${1:-build/formal/link_credit}
cases=${2:-all}
mkdir -p "$build/src"
build=$(cd "$build" && pwd)
src=$build/src

# Check the tools
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 python3 bc; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done

# Find the queue bound in the link port and the credit rule in the harness
bound=$(grep -n "assert property.*rsp_fill_next != '0" "$root/rtl/acton_link_port.sv" | cut -d: -f1)
rule=$(grep -n "assert (!lnk_rx_req_credit || returnable" "$here/harness.sv" | cut -d: -f1)
if [ -z "$bound" ] || [ -z "$rule" ]; then
  echo "FAIL: the queue bound or the credit rule assertion is missing"
  exit 1
fi

# Stage the sources
cp "$root/rtl/acton_clock_gate.sv" "$root/rtl/acton_link_port.sv" \
  "$here/harness.sv" "$here/link_credit.sby" "$src/"

# Hold every clock gate open
# The solver takes one clock for every register and rejects a gated one.
# The response queue and the data buffer keep their hold multiplexers under
# their gates, so the open gate changes no state.
cp "$root/tests/formal/clock_gate_open.sv" "$src/ICGx1_ASAP7_75t_R.sv"

# Write the credit return of release 1.2 into a copy of the RTL
# Release 1.2 frees an RspIFwdM snoop's credit on its beat alone.
if ! python3 - "$root/rtl/acton_link_port.sv" "$src/acton_link_port_release_1_2.sv" <<'PYTHON'
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
block = """  logic       forward_response;
  logic       forward_line;
  logic       forward_freed;
  logic [4:0] forward_balance;

  assign forward_response = lnk_tx_rsp_valid & (lnk_tx_rsp_opcode == RSP_I_FWD);
  assign forward_line = lnk_tx_dat_valid;
  assign forward_freed = (forward_response & forward_line)
                       | (forward_response & forward_balance[4])
                       | (forward_line & !forward_balance[4] & (forward_balance != 5'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_balance <= 5'd0;
    end else begin
      forward_balance <= forward_balance + 5'(forward_response) - 5'(forward_line);
    end
  end

  assign freed[REQ] = lnk_tx_rsp_valid & !forward_response;
"""
release = """  logic forward_freed;

  assign forward_freed = lnk_tx_dat_valid;
  assign freed[REQ] = lnk_tx_rsp_valid & (lnk_tx_rsp_opcode != RSP_I_FWD);
"""
if text.count(block) != 1:
    sys.exit("the RspIFwdM credit block is not in rtl/acton_link_port.sv as expected")
open(target, "w").write(text.replace(block, release))
PYTHON
then
  echo "FAIL: the release 1.2 copy could not be written"
  exit 1
fi
release_bound=$(grep -n "assert property.*rsp_fill_next != '0" "$src/acton_link_port_release_1_2.sv" | cut -d: -f1)
echo "queue bound at acton_link_port.sv:$bound, credit rule at harness.sv:$rule, runs in $build"

# Run one task and print its status and time
run_task() {
  local task=$1
  local start seconds
  echo "running $task"
  start=$(date +%s.%N)
  (cd "$src" && sby -f -j 1 -d "$build/$task" link_credit.sby "$task") > "$build/$task.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  status=ERROR
  if [ -f "$build/$task/status" ]; then
    read -r status _ < "$build/$task/status"
  fi
  printf '%-21s %-8s %6.1f s\n' "$task" "$status" "$seconds"
}

failed=0

if [ "$cases" = all ]; then
  # Prove the credit rule and the queue bound
  run_task prove
  model=$build/prove/model/design_prep.il
  if [ "$status" != PASS ]; then
    echo "FAIL: the proof did not pass, see $build/prove.log"
    failed=1
  elif ! grep -B4 'cell $assert' "$model" | grep -q "acton_link_port.sv:$bound\." \
      || ! grep -B4 'cell $assert' "$model" | grep -q "harness.sv:$rule\."; then
    echo "FAIL: the proven model lacks the queue bound or the credit rule"
    failed=1
  else
    echo "proved: no request credit returns before its snoop completes, and the response queue never overflows"
  fi

  # Reach a beat that leaves ahead of its response
  run_task cover_early_beat
  if [ "$status" != PASS ]; then
    echo "FAIL: an early beat was not reached, see $build/cover_early_beat.log"
    failed=1
  else
    grep -o "reached cover statement .*" "$build/cover_early_beat/logfile.txt" | sed 's/^/  /'
    echo "reached: a beat leaves while its response waits for a response credit"
  fi
fi

# Refute release 1.2 at the credit rule
run_task release_1_2
if [ "$status" != FAIL ]; then
  echo "FAIL: release_1_2 ended in $status, not in a counterexample"
  failed=1
elif ! grep -q "failed assertion .* at harness.sv:$rule\." "$build/release_1_2/logfile.txt"; then
  grep "failed assertion" "$build/release_1_2/logfile.txt"
  echo "FAIL: release_1_2 failed another assertion"
  failed=1
else
  grep -o "failed assertion .*" "$build/release_1_2/logfile.txt" | sed 's/^/  /'
  echo "refuted as expected: release 1.2 returns a credit before the response leaves"
fi

# Overflow the queue of release 1.2 with the harness's own assertions left out
run_task release_1_2_overflow
if [ "$status" != FAIL ]; then
  echo "FAIL: release_1_2_overflow ended in $status, not in a counterexample"
  failed=1
elif ! grep -q "failed assertion .* at acton_link_port_release_1_2.sv:$release_bound\." \
    "$build/release_1_2_overflow/logfile.txt"; then
  grep "failed assertion" "$build/release_1_2_overflow/logfile.txt"
  echo "FAIL: release_1_2_overflow failed another assertion"
  failed=1
else
  grep -o "failed assertion .*" "$build/release_1_2_overflow/logfile.txt" | sed 's/^/  /'
  echo "refuted as expected: release 1.2 overflows the response queue"
fi

if [ "$failed" -ne 0 ]; then
  echo "link_credit $cases FAILED"
  exit 1
fi
if [ "$cases" = all ]; then
  echo "link_credit proof PASSED"
else
  echo "link_credit bad cases refuted"
fi
