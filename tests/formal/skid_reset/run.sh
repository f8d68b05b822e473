#!/usr/bin/env bash
# Proof that the NIC port's skid_valid needs no reset of its own
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

build=${1:-build/formal/skid_reset}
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
cp "$root/rtl/acton_sync.sv" "$root/rtl/acton_nic_port.sv" "$here/harness.sv" "$here/skid_reset.sby" "$src/"

# Write the mutant and the bad case from the RTL
# The mutant holds rst_n at 1 in the logic of skid_valid only, as the
# sign-off command's mutant does. The bad case also loses the reset of
# nic_tx_valid.
if ! python3 - "$root/rtl/acton_nic_port.sv" "$src" <<'PYTHON'
import sys

source, folder = sys.argv[1], sys.argv[2]
text = open(source).read()
block = """  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nic_tx_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      nic_tx_valid <= skid_valid | message_taken;
      skid_valid <= 1'b0;
    end else if (message_taken) begin
      skid_valid <= 1'b1;
    end
  end
"""
if text.count(block) != 1 or text.count("module acton_nic_port (") != 1:
    sys.exit("the skid_valid register block is not in rtl/acton_nic_port.sv as expected")


def split(valid_reset):
    return f"""  always_ff @(posedge clk) begin
    if (!{valid_reset}) begin
      nic_tx_valid <= 1'b0;
    end else if (output_free) begin
      nic_tx_valid <= skid_valid | message_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!1'b1) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (message_taken) begin
      skid_valid <= 1'b1;
    end
  end
"""


for name, valid_reset in (("mutant", "rst_n"), ("unreset", "1'b1")):
    mutated = text.replace(block, split(valid_reset)).replace("module acton_nic_port (",
                                                              "module acton_nic_port_mutant (")
    with open(f"{folder}/acton_nic_port_{name}.sv", "w") as handle:
        handle.write(mutated)
PYTHON
then
  echo "FAIL: the mutant could not be written"
  exit 1
fi
echo "mutant written to $src/acton_nic_port_mutant.sv, runs in $build"

# Run one task and print its status and time
run_task() {
  local task=$1
  local start seconds
  echo "running $task"
  start=$(date +%s.%N)
  (cd "$src" && sby -f -j 1 -d "$build/$task" skid_reset.sby "$task") > "$build/$task.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  status=ERROR
  if [ -f "$build/$task/status" ]; then
    read -r status _ < "$build/$task/status"
  fi
  printf '%-17s %-8s %6.1f s\n' "$task" "$status" "$seconds"
}

failed=0
top=$root/rtl/acton_mce.sv

# List the top-level instances that connect a net
users() {
  awk -v net="$1" '
    /^  \) u_[a-z0-9_]+ \(/ { instance = $2 }
    /^  [a-z0-9_]+ u_[a-z0-9_]+ \(/ { instance = $2 }
    /^  \);/ { instance = "" }
    index($0, "(" net ")") { print (instance == "" ? "outside" : instance) }' "$top" | sort | tr '\n' ' '
}

# List the other uses of a net, leaving out declarations and assertions
others() {
  grep -nP "(?<![\\w.])$1(?!\\w)" "$top" | grep -v "($1)" | grep -vE "^[0-9]+: *((input|output) +)?logic|assert property"
}

if [ "$cases" = all ]; then
  # Prove the ports equal from reset
  run_task prove
  if [ "$status" != PASS ]; then
    echo "FAIL: the proof did not pass, see $build/prove.log"
    failed=1
  else
    echo "proved: no port sequence tells the mutant from the design"
  fi

  # Reach the split that the proof covers, or the proof holds vacuously
  run_task cover_split
  if [ "$status" != PASS ]; then
    echo "FAIL: the split was not reached, see $build/cover_split.log"
    failed=1
  else
    grep -o "reached cover statement .*" "$build/cover_split/logfile.txt" | sed 's/^/  /'
    echo "reached: a reset edge at which the mutant's skid_valid differs from the design's"
  fi

  # Check the top-level nets that the proof leaves to other units
  # msg_space may differ in the cycle after a core reset edge, and only the
  # H2N channel unit reads it, which delivery_reset covers. msg_ready feeds
  # an assertion only, and the message fields go straight to the ports.
  echo "running top-level connections"
  for check in "message_space:u_chan_h2n u_nic " "message_ready:u_nic " "nic_tx_data:u_nic " \
      "nic_tx_channel:u_nic " "nic_tx_poison:u_nic " "rst_n:u_reset_sync "; do
    net=${check%%:*}
    expect=${check#*:}
    found=$(users "$net")
    if [ "$found" != "$expect" ] || [ -n "$(others "$net")" ]; then
      echo "FAIL: $net connects $found, expected $expect and no other use"
      others "$net" | sed 's/^/    /'
      failed=1
    fi
  done
  resets=" $(users core_rst_n)"
  if [[ "$resets" != *" u_chan_h2n "* ]] || [[ "$resets" != *" u_nic "* ]] \
      || ! grep -B2 ") u_reset_sync (" "$top" | grep -q "acton_sync #(" \
      || ! grep -A5 ") u_reset_sync (" "$top" | grep -q "\.d *(1'b1)" \
      || ! grep -B2 ") u_chan_h2n (" "$top" | grep -q "\.DIRECTION (0)"; then
    echo "FAIL: u_nic and u_chan_h2n do not share the reset of u_reset_sync as expected"
    failed=1
  fi
  if [ "$failed" -eq 0 ]; then
    echo "shown: the mutant's other nets reach ports or delivery_reset's unit only"
  fi
fi

# Refute the bad cases, which the ports must tell apart
for task in one_stage tx_valid_unreset; do
  run_task "$task"
  if [ "$status" != FAIL ]; then
    echo "FAIL: $task ended in $status, not in a counterexample"
    failed=1
  elif ! grep -q "Assert failed in harness" "$build/$task/logfile.txt"; then
    echo "FAIL: $task failed without a failed port assertion"
    failed=1
  else
    grep -o "Assert failed in harness.*" "$build/$task/logfile.txt" | head -3 | sed 's/^/  /'
    echo "refuted as expected: $task"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "skid_reset $cases FAILED"
  exit 1
fi
if [ "$cases" = all ]; then
  echo "skid_reset proof PASSED"
else
  echo "skid_reset bad cases refuted"
fi
