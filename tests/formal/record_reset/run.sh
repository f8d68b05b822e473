#!/usr/bin/env bash
# Proof that the H2N slot table's record_issued needs no reset of its own
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

build=${1:-build/formal/record_reset}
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
cp "$root/rtl/acton_sync.sv" "$root/rtl/acton_clock_gate.sv" \
  "$root/rtl/sim/fakeram7_256x34.sv" "$root/rtl/acton_sram_256x34.sv" "$root/rtl/acton_sram_port.sv" \
  "$root/rtl/acton_slot_table.sv" "$here/harness.sv" "$here/record_reset.sby" "$src/"

# Hold every clock gate open
# The solver takes one clock for every register and rejects a gated one.
# Every register gate of the unit keeps its hold multiplexers, and the SRAM
# wrappers are black boxes here, so the open gate changes no state. The
# gating itself is checked by the bench and by the cycle comparison against
# release 1.1, not by this proof.
cp "$root/tests/formal/clock_gate_open.sv" "$src/ICGx1_ASAP7_75t_R.sv"

# Write the mutant from the RTL
# The mutant holds rst_n at 1 in the logic of record_issued only, as the
# sign-off command's mutant does.
if ! python3 - "$root/rtl/acton_slot_table.sv" "$src/acton_slot_table_mutant.sv" <<'PYTHON'
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
block = """  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_issued <= 1'b0;
      record_loaded <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      record_issued <= record_taken;
      record_loaded <= record_issued;
      record_valid <= record_loaded;
    end
  end
"""
mutant = """  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_loaded <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      record_loaded <= record_issued;
      record_valid <= record_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (!1'b1) begin
      record_issued <= 1'b0;
    end else begin
      record_issued <= record_taken;
    end
  end
"""
header = "module acton_slot_table #("
if text.count(block) != 1 or text.count(header) != 1:
    sys.exit("the record_issued register block is not in rtl/acton_slot_table.sv as expected")
text = text.replace(block, mutant).replace(header, "module acton_slot_table_mutant #(")
open(target, "w").write(text)
PYTHON
then
  echo "FAIL: the mutant could not be written"
  exit 1
fi
echo "mutant written to $src/acton_slot_table_mutant.sv, runs in $build"

# Run one task and print its status and time
run_task() {
  local task=$1
  local start seconds
  echo "running $task"
  start=$(date +%s.%N)
  (cd "$src" && sby -f -j 1 -d "$build/$task" record_reset.sby "$task") > "$build/$task.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  status=ERROR
  if [ -f "$build/$task/status" ]; then
    read -r status _ < "$build/$task/status"
  fi
  printf '%-12s %-8s %6.1f s\n' "$task" "$status" "$seconds"
}

failed=0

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
    echo "reached: a reset edge at which the mutant's record_issued differs from the design's"
  fi


  # Check that the record pipeline and the rest of the table meet only where the proof joins them
  # Forward from the pipeline, no other register, memory or macro and no other
  # port may be reached, and the three joined signals may not read the pipeline. Backward from the pipeline, with record_taken,
  # event_overrun and record_data cut, only the pipeline, rst_n and
  # event_channel may be reached. Without the cuts the backward query must find
  # the slot states, and forward from the pipeline less record_valid it must
  # find record_valid, or the queries prove nothing.
  echo "running pipeline structure"
  structure() {
    local module=$1 file=$2 name=$3
    (cd "$src" && yosys -q -l "$build/structure_$name.log" -p "
      read_slang --top $module -G DIRECTION=0 acton_clock_gate.sv ICGx1_ASAP7_75t_R.sv fakeram7_256x34.sv \
        acton_sram_256x34.sv acton_sram_port.sv $file --blackboxed-module acton_sram_256x34
      chformal -remove
      prep -top $module
      select -set pipe w:record_issued w:record_loaded w:record_valid w:overlay_channel w:overlay_overrun w:record
      select -set pipe_ff @pipe %ci1:+[Q] t:\$dff %i
      select -assert-count 6 @pipe_ff
      select -set state t:\$dff t:\$mem_v2 t:acton_sram_256x34 %u %u
      select -set pipe_d @pipe_ff %ci1:+[D]
      select -set reach @pipe %co*:-\$dff[Q]
      tee -q -o $build/structure_${name}_forward.txt select -list @reach @state %i @pipe_ff %d @reach o:* %i w:record_valid w:record %u %d %u
      select -set short @pipe w:record_valid %d
      select -set short_reach @short %co*:-\$dff[Q]
      tee -q -o $build/structure_${name}_short.txt select -list @short_reach @state %i @short %ci1:+[Q] t:\$dff %i %d
      select -set joined w:record_taken w:event_overrun w:record_data
      tee -q -o $build/structure_${name}_joined.txt select -list @joined %ci*:-\$dff[D,CLK] @pipe_ff %i
      select -set back @pipe_d %ci*:-\$dff[D,CLK]
      tee -q -o $build/structure_${name}_whole.txt select -list @back @state %i @pipe_ff %d
      cutpoint w:record_taken w:event_overrun w:record_data
      select -set back @pipe_d %ci*:-\$dff[D,CLK]
      tee -q -o $build/structure_${name}_cut.txt select -list @back @state %i @pipe_ff %d @back i:* %i w:rst_n w:event_channel %u %d %u
    " > /dev/null 2>&1) || return 1
    for part in forward short joined whole cut; do
      [ -f "$build/structure_${name}_$part.txt" ] || return 1
    done
  }
  for copy in design:acton_slot_table:acton_slot_table.sv mutant:acton_slot_table_mutant:acton_slot_table_mutant.sv; do
    IFS=: read -r name module file <<< "$copy"
    if ! structure "$module" "$file" "$name"; then
      echo "FAIL: the structure query did not run on the $name, see $build/structure_$name.log"
      failed=1
      continue
    fi
    forward=$(grep -c "^$module/" "$build/structure_${name}_forward.txt" || true)
    whole=$(grep -c "^$module/" "$build/structure_${name}_whole.txt" || true)
    cut=$(grep -c "^$module/" "$build/structure_${name}_cut.txt" || true)
    short=$(grep -c "record_valid" "$build/structure_${name}_short.txt" || true)
    joined=$(grep -c "^$module/" "$build/structure_${name}_joined.txt" || true)
    echo "  $name: reached forward $forward (without record_valid $short), backward $whole, backward with the cuts $cut"
    if [ "$whole" -lt 1 ] || [ "$short" -ne 1 ]; then
      echo "FAIL: the queries found no register outside the $name's pipeline where they must"
      failed=1
    elif [ "$forward" -ne 0 ] || [ "$cut" -ne 0 ] || [ "$joined" -ne 0 ]; then
      sed 's/^/    /' "$build/structure_${name}_forward.txt" "$build/structure_${name}_cut.txt" | head -10
      echo "FAIL: the $name's record pipeline meets the rest of the table elsewhere"
      failed=1
    fi
  done
  if [ "$failed" -eq 0 ]; then
    echo "shown: the pipeline meets the rest of the table through the three joined signals only"
  fi


  # Check the top-level nets that the proof takes from the H2N channel unit
  # record_read_valid comes from the unit that delivery_reset covers, and both
  # units take the core reset of u_reset_sync.
  echo "running top-level connections"
  top=$root/rtl/acton_mce.sv
  readers=$(awk '
    /^  \) u_[a-z0-9_]+ \(/ { instance = $2 }
    /^  [a-z0-9_]+ u_[a-z0-9_]+ \(/ { instance = $2 }
    /^  \);/ { instance = "" }
    index($0, "(record_read_valid)") { print (instance == "" ? "outside" : instance) }' "$top" | sort | tr '\n' ' ')
  resets=$(grep -A3 -E "\) u_(slots|chan)_h2n \(" "$top" | grep -c "\.rst_n *(core_rst_n)")
  if [ "$readers" != "u_chan_h2n u_slots_h2n " ] || [ "$resets" -ne 2 ] \
      || ! grep -B2 ") u_slots_h2n (" "$top" | grep -q "\.DIRECTION (0)" \
      || ! grep -B2 ") u_chan_h2n (" "$top" | grep -q "\.DIRECTION (0)" \
      || ! grep -A5 ") u_reset_sync (" "$top" | grep -q "\.q *(core_rst_n)"; then
    echo "FAIL: record_read_valid connects $readers, or the H2N units miss the synchronized reset"
    failed=1
  else
    echo "shown: record_read_valid runs from u_chan_h2n to u_slots_h2n, which share the core reset"
  fi

fi

# Refute the mutant behind a one-stage synchronizer, which the ports must tell apart
run_task one_stage
if [ "$status" != FAIL ]; then
  echo "FAIL: one_stage ended in $status, not in a counterexample"
  failed=1
elif ! grep -q "Assert failed in harness: harness.sv" "$build/one_stage/logfile.txt"; then
  echo "FAIL: one_stage failed without a failed port assertion"
  failed=1
else
  grep -o "Assert failed in harness.*" "$build/one_stage/logfile.txt" | head -3 | sed 's/^/  /'
  echo "refuted as expected: one_stage"
fi

if [ "$failed" -ne 0 ]; then
  echo "record_reset $cases FAILED"
  exit 1
fi
if [ "$cases" = all ]; then
  echo "record_reset proof PASSED"
else
  echo "record_reset bad case refuted"
fi
